Placed timing
=============

This run places commit a721e2b, which holds the RTL fixes to the FFT
twiddle multipliers and the polyphase filter sums, with the flow files on
top. Settings are unchanged from :doc:`port_budgets`. Timing is at SS in
func mode with ideal clocks (``build/flow/reports/place_units.rpt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - :doc:`port_budgets` (5806908+)
     - This run (a721e2b+)
   * - synthesized cells
     - 105,209
     - 95,968
   * - setup WNS (ps)
     - -275.3
     - -190.8
   * - setup TNS (ps)
     - -168,429
     - -45,918
   * - failing endpoints
     - 2,332
     - 884
   * - hold WNS before the tree (ps)
     - -5.1
     - 0.3
   * - design area (um2)
     - 41,798
     - 41,927

Failing endpoints by unit
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Before: endpoints, WNS (ps)
     - After: endpoints, WNS (ps)
     - Worst path after the fixes
   * - ``u_channelizer/u_fft``
     - 1,401, -275.3
     - 253, -190.8
     - stage 9 butterfly: ``u_stage9.input_re`` to ``u_stage9.line_im[0][23]``,
       a 24-bit add of full adders in one cycle
   * - ``u_track_matcher`` slots
     - 563, -161.0
     - 427, -182.2
     - ``pri`` to ``time_difference``: the absolute difference of dt and pri after dt = start - last,
       two 14-bit subtractions in one cycle
   * - ``u_pulse_detector``
     - 179, -191.4
     - 130, -137.8
     - ``magnitude_im_2`` to ``im_cross_3``: a cross term of the power's
       squares in one stage
   * - ``u_window_confirmer``
     - 14, -73.1
     - 3, -111.6
     - ``count`` to ``confirm_event``: the count's increment and the compare
       with the threshold in one cycle
   * - ``u_track_matcher``, outside the slots
     - 40, -116.2
     - 56, -99.1
     - slot ``score`` to ``group_matched``: the group-of-8 best
   * - ``u_control_registers``
     - 0
     - 11, -64.9
     - the coefficient window's acknowledge into the register snapshot
   * - ``u_channelizer`` (input capture)
     - 3, -41.7
     - 3, -50.0
     - ``gap_count``: a 32-bit increment in one cycle
   * - ``u_channelizer/u_polyphase_filter``
     - 132, -175.3
     - 1, -2.2
     - product-sum rows

Each worst path starts and ends in the same unit, so none is a wire across
the floorplan; each is logic depth that the RTL has to split. The twiddle
multipliers, which led before at -275 ps, are down to -75 ps (``u_twiddle10``)
and the polyphase sums to -2 ps. Within the FFT the butterfly adds now lead:
stage 9 at -190.8 ps, stage 7 at -145.7, stage 3 at -105.4, stage 5 at -87.4
and stage 8 at -81.9. Together with the slot compare they set the WNS. The track slots are spread across the east band and the
edge (:doc:`band_plan`), and their paths stay inside one slot.

Placement took 17 s (global placement twice, the stitch, repair and
detailed placement), and the whole chain from synthesis to the placed
check 40 s. Settings were not tuned for this run, because every failing
path is inside one unit and needs an RTL change.

SLOTS = 31
----------

Commit 230e1e1 set SLOTS to 31. At commit 0afea67, with the band shares
of :doc:`band_plan` and no other change, the placed design gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - SLOTS = 64 (a721e2b+)
     - SLOTS = 31 (0afea67+)
   * - synthesized cells
     - 95,968
     - 79,954
   * - core (um)
     - 362.9 x 182.0
     - 351.5 x 175.8
   * - setup WNS (ps)
     - -190.8
     - -209.1
   * - setup TNS (ps)
     - -45,918
     - -29,813
   * - failing endpoints
     - 884
     - 638
   * - hold WNS before the tree (ps)
     - 0.3
     - -2.1
   * - overflow
     - 0.0988
     - 0.0984
   * - design area (um2)
     - 41,927
     - 39,018

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints
     - WNS (ps)
     - Worst path
   * - ``u_pulse_detector``
     - 147
     - -209.1
     - ``im_low_square_3`` to ``low_sum_4``: the sum of the power's squares
   * - ``u_channelizer/u_fft``
     - 282
     - -180.4
     - stage 5 butterfly, ``u_stage5.input_re`` to ``u_stage5.line_im[0][19]``
   * - ``u_track_matcher`` slots
     - 182
     - -123.2
     - ``time_difference`` to ``score``
   * - ``u_window_confirmer``
     - 12
     - -103.0
     - ``count`` to ``confirm_event``
   * - ``u_track_matcher``, outside the slots
     - 11
     - -89.1
     - slot ``score`` to ``group_matched``
   * - ``u_channelizer`` (input capture)
     - 2
     - -31.9
     - ``gap_count`` increment
   * - ``u_control_registers``
     - 1
     - -15.8
     - the visit history window's acknowledge into the snapshot
   * - ``u_channelizer/u_polyphase_filter``
     - 1
     - -8.8
     - product-sum rows

The worst paths are the same kinds as at SLOTS = 64; which of the detector
and the FFT leads changes from run to run by a few tens of picoseconds.
