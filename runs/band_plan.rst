Band plan
=========

The floorplan check (``flow/check_floorplan.tcl``) was first run on the
netlist of the ``standin`` run, with the band shares that the settings then
held. The rows fitted and every band was tall enough, but the middle band
(x 146 to 230 um) was planned at 107%:

.. code-block:: text

   PASS band middle x 146.0 to 230.0: height  52.4 um (at least 40.0)
   PASS band west   planned  6028.3 um2 of 11838.4 um2 free: 50.9% (at most 60%)
   PASS band gap    planned  1395.6 um2 of  2688.4 um2 free: 51.9% (at most 60%)
   FAIL band middle planned  4711.1 um2 of  4398.2 um2 free: 107.1% (at most 60%)
   PASS band east   planned  3289.7 um2 of  8745.9 um2 free: 46.9% (at most 60%)
   PASS band edge   planned  1531.4 um2 of  8278.1 um2 free: 18.5% (at most 60%)

Cause
-----

The middle band is only 52 um tall, between the 84 um per-bin state
macros in the south row and the stage-2 delay and burst log macros in the
north row. The old shares put 30% of the FFT, the whole pulse detector, the
burst log and the control registers there. The FFT alone is 8,600 um2 after
the scan swap, about half of all cell area, so its share overfilled the
band.

At 60% the three western bands (west, gap and middle) hold about 11,350 um2
of cells. The channelizer, the register port and bridge and three quarters
of the detector need about 11,170 um2 of that, so the FFT fits only with
almost no margin, and every other unit has to go east.

Fix
---

The shares now follow the data flow with the FFT kept in the west half: the
FFT is planned 66.5% west, 17% in the gap and 16.5% in the middle band. The
detector's correlator quarter goes east, beside the burst log in the north
row, together with the burst log, the control registers and the confirmer.
The matcher is split 40% east and 60% on the free east edge.

.. list-table::
   :header-rows: 1

   * - Band
     - Before
     - After (same netlist)
     - After (complete RTL, a721e2b+)
   * - west
     - 50.9%
     - 59.3%
     - 59.3%
   * - gap
     - 51.9%
     - 58.3%
     - 56.9%
   * - middle
     - 107.1%
     - 57.3%
     - 56.7%
   * - east
     - 46.9%
     - 37.6%
     - 42.5%
   * - edge
     - 18.5%
     - 40.7%
     - 38.4%

The west band was left with under 1% of margin, so any growth of the FFT
or the polyphase filter, or a smaller core, would fail the check.

SLOTS = 31
----------

That happened when SLOTS went from 64 to 31 (commit 230e1e1). The core is
sized from all cells at 62%, so it shrank from 362.9 x 182.0 um to
351.5 x 175.8 um while the FFT kept its size, and the three western bands
went over:

.. code-block:: text

   FAIL band west   planned  7199.4 um2 of 11260.0 um2 free: 63.9% (at most 60%)
   FAIL band gap    planned  1564.2 um2 of  2596.6 um2 free: 60.2% (at most 60%)
   FAIL band middle planned  2577.7 um2 of  4012.7 um2 free: 64.2% (at most 60%)

The channelizer and the register port alone need 10,180 um2 of the
10,720 um2 that the western bands hold at 60%, so the FFT and the detector
cannot both stay west of x 230. Two plans were tried with trial settings
files. Moving the whole detector east passed, but takes its logic away from
its per-bin state macros, which stand under the middle band. Moving the
FFT's last flop stages east also passed and keeps the detector beside its
macros, and it is what placement does anyway: in the placed run of
:doc:`placed_timing` at SLOTS = 31, 13% of the FFT's cell area landed in the
east band and 39% on the east edge.

The shares are now FFT 58% west, 15% gap, 10% middle and 17% east, with the
detector 75% middle and 25% east as before.

.. list-table::
   :header-rows: 1

   * - Band
     - SLOTS = 31, old shares
     - SLOTS = 31, new shares
     - Placed (all cells, after repair)
   * - west
     - 63.9%
     - 57.4%
     - 48.2%
   * - gap
     - 60.2%
     - 53.6%
     - 52.8%
   * - middle
     - 64.2%
     - 50.3%
     - 52.8%
   * - east
     - 32.1%
     - 49.5%
     - 47.8%
   * - edge
     - 27.2%
     - 27.2%
     - 53.2%

This departs from the specification's floorplan, whose table puts the
whole FFT west of x 230. The shares only plan density; placement is not
fenced, so the placed column is what the cells really took.
