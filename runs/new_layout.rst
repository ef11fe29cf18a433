New layout with the quiet-band floors and the bridge fix
========================================================

Runs ``new_layout`` 1 to 13, on the working tree above commit 63e30f9 (run
13 is commit f224255), each a ``make kit route`` and ``make eco`` into the
checkout's build folder at 8 threads. They lay out, for the first time, one RTL that holds the second
operating channel, the confirm counts held at 0 and two mends of functional
faults that every earlier build had. Each run repeats exactly from its
inputs (runs 4 and 8 gave the same layout).

The faults and their mends
--------------------------

In a quiet band every noise floor settled at 0. The power kept bits 39 to
16 of re^2 + im^2, so noise of a few LSB rms at the ADC gave powers of 0 and
1, and the average floor + ((P - floor) >>> alpha) rounded toward minus
infinity with no fraction: any power below the floor lowered it by one step,
while raising it took a power 2^alpha above it. With a floor of 0 every
power of 1 or more was a pulse, and at 4 LSB rms noise alone gave 0.08
pulses per bin and frame, bursts in most bins and early confirmations. The
power now keeps bits 39 to 8 (32 bits), and the floor keeps 4 fractional bits
with an average rounded to nearest (36 bits), which fills the per-bin state
word exactly. ``model/quiet_band.py`` (1,000 frames, bins 64 to 959, the
reset settings and a Hamming-windowed sinc of unity gain per phase) gives:

.. list-table::
   :header-rows: 1

   * - Noise (LSB rms)
     - Mean power
     - Mean floor
     - Floors at 0
     - Pulses per bin and frame
   * - 0.3
     - 0.57
     - 0.58
     - 400 (one bin)
     - 3.0e-3
   * - 0.5
     - 2.37
     - 2.41
     - 0
     - 6.1e-4
   * - 1
     - 7.49
     - 7.51
     - 0
     - 2.5e-4
   * - 4
     - 103.6
     - 103.6
     - 0
     - 1.3e-4
   * - 8
     - 411.6
     - 411.0
     - 0
     - 1.7e-4
   * - 50
     - 16,002
     - 15,984
     - 0
     - 1.5e-4
   * - 4, arithmetic before the mend
     - 0.09
     - 0
     - 896,000 (all)
     - 7.7e-2

A window read that ``reg_rst_n`` cut off answered a later read with its own
word. ``reg_rst_n`` resets both halves of the bridge, so the ``clk`` half
forgot an access that it had handed to the register block, while the block
and the memory owners, which only ``rst_n`` resets, kept waiting for the
memory's answer. A new window access then started, the old memory's late
acknowledge completed it with the old word, and the new memory's own
acknowledge found nothing waiting. The ``clk`` half now notes every access
that it hands over until ``access_done``, with a flag that only ``rst_n``
clears, and passes on no new access while the flag is set.

Layout runs
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the run before
     - Placed WNS (ps)
     - Routed WNS / hold (ps)
     - ECO on the updated kit (ps)
   * - 1
     - the new RTL, flow as in release 1.2
     - -14.2
     - -60.9 / 9.5
     - \-
   * - 2
     - flow constraints: the shift enable's arrival on the other clock is
       not a bridge crossing
     - -14.3
     - +5.4 / 10.2
     - -3.5 (3 banned cells replaced)
   * - 3
     - setup repaired with 15 ps in hand at global route
     - -14.3
     - +15.0 / 10.5
     - +1.0
   * - 4, 8
     - the input side's registers fenced beside the sample pins, and
       AOI221x1 barred
     - -0.3
     - +29.4 / 7.9
     - +25.3, no change at all
   * - 5, 9
     - AOI221x1 allowed again, the banned cells' abstracts written with the
       updated kit
     - -192.0
     - +21.4 / 10.4
     - +2.4 (3 replaced, 1 resized)
   * - 6
     - the shift enable's paths bounded by the shift period
     - -28.8
     - +13.2 / 1.4 (-8.3 at SS)
     - \-
   * - 7
     - ``frame_tick`` out of the fence
     - -46.7
     - -18.7 / 2.0
     - \-
   * - 10
     - run 9 on the frozen outline
     - -120.2
     - +20.3 / 5.2
     - +12.8 (3 replaced, 0 resized)
   * - 11
     - every signal pin where the frozen floorplan put it
     - -28.2
     - +10.1 / -0.1
     - \-
   * - 12
     - hold repaired with 20 ps in hand at global route
     - -28.2
     - +9.2 / -1.9
     - +3.5 (136 added in repair)
   * - 13
     - 15 ps again, and a routed repair stage on the original kit
     - -28.2
     - +9.5 / 11.4
     - +6.8 (4 replaced, 1 resized)

Run 1 missed setup by 60.9 ps on the paths from ``scan_en`` to the register
port's flops. ``scan_en`` has an input delay on each clock, and its arrival
on ``clk`` met the bridge's crossing bound of one ``clk`` period towards
``reg_clk``. The enable's tree of about 2,000 buffers takes most of that
period, and the repair spent itself on those paths. That arrival is no
crossing, so the flow's constraints take it out of the crossing bounds, and
the enable stays timed on each clock against its own input delay.

With that, the worst paths were the start beat's, from ``s_axis_tvalid``
through the beat to ``frame_index`` and ``capture_position``, which have
310 ps less than a cycle, and the kit update took 9 ps more from them (run
2's ECO missed by 3.5 ps). Run 3 kept 15 ps in hand at global route for the
kit update, which left that path 24.4 ps to spare once routed. At placement
it still missed by 14.3 ps: the frame index also feeds the matcher and the
confirmer, and the placer had put its registers 280 um east of the pin. Run
4 fenced the input side's registers beside the sample pins.

Run 4 barred AOI221x1, the one cell outside the xp group that the updated
kit bans, and its layout then met every target on both kits without any
ECO: the ECO's DEF was the frozen one byte for byte. Sign-off's frozen
comparison refuses a start that is the final layout itself, and its goals
on the ECO's changes then have no figures, so that layout could not be
signed off as an ECO. Runs 5 and 9 allow the cell again, as the original kit
does. The frozen netlist then holds three AOI221x1, and the updated kit's
cell LEF has none, so sign-off could not read the start. The update script
now writes the banned cells' abstracts into a LEF of their own, which only
the ECO's sign-off reads, and the frozen comparison passed 6 of 6 items on
run 9.

Runs 6 and 7 tried two further changes on run 5 and were dropped. Bounding
every path of ``scan_en`` by the shift period kept the placement's repair
from giving up (below), but the new layout had 1.4 ps of hold at FF, -8.3 ps
at SS on ``scan_in[7]`` into chain 7's first flop, and a fenced
``frame_tick`` 29 ps short into the confirmer's epoch logic. Taking
``frame_tick`` out of the fence lost 18.7 ps in the pulse detector and the
correlator.

Runs 1 to 9 had a wrong outline. The floorplan sized the core from the
netlist at 62%, and the new RTL's larger cell area gave a die of 354.29 x
178.74 um, against the 353.484 x 178.200 um frozen with the RTL of commit
d78381c, which the specification's die-area goal holds; the pin placer also
moved every signal pin. From run 10 the core is the frozen one (starting
utilization 62.3%), and from run 11 every signal pin is placed from
``flow/frozen_pins.tcl``, which ``flow/floorplan_record.py`` writes from the
floorplan DEF of commit b023b74 (the floorplan of d78381c, whose record it
reproduces). The floorplan of run 13 equals that one in die, core, macros,
pins and power grid.

On that floorplan detailed routing took 15.1 ps of hold at FF from the
global route's estimate (run 11), and 21.9 ps when global route kept 20 ps
in hand (run 12), so more margin there only bought more hold buffers.
Run 13 keeps 15 ps and ends the flow with a routed repair: the ECO's repair
and route stages on the routed database, on the original kit. With the
ECO's 2 ps of hold in hand it added 193 cells and resized 53, none moved.
Its repair also rebuilt one cone into a fourth AOI221x1, which the kit ECO
then swaps with the other three.

The placement stage of run 13 ends at -28.2 ps: the repair there reached
+5.8 ps by its own estimate, and detailed placement took three ends, in the
correlator's close test and FFT stage 5's butterfly, below 0. The tree's and
the routes' repair close them. This stands in ``signoff/pending`` under
``placed_setup_slack``.

.. code-block:: text

   dfs (original kit), routed and repaired, extracted
     setup WNS 9.5 ps, TNS 0.0 ps (slow)
     hold WNS 11.4 ps, TNS 0.0 ps (fast)
     cells 96886 (taps and fill aside), macros 29, router violations 0
   dfs_eco (updated kit): 4 added, 0 removed, 5 resized, 0 moved
     setup WNS 6.8 ps, TNS 0.0 ps (slow)
     hold WNS 11.5 ps, TNS 0.0 ps (fast)
     cells 96890 (taps and fill aside), router violations 0

On the updated kit the start record showed setup -4.0 ps on a burst-log
path (``fetch_bank`` to ``entry``), which the ECO's repair mended by sizing
one hold buffer down in place.

Sign-off
--------

Both sign-offs ran in the checkout on the layouts of run 13, side by side
at 7 jobs each and with ``--record``: ``signoff/dfs.toml`` at commit
f224255 (2 h 12 min) and ``signoff/dfs_eco.toml`` at commit 41f9841
(2 h 17 min). Two earlier starts of the ECO's were stopped. The first
stopped on the frozen netlist's AOI221x1, which the updated kit has no
Liberty for (size and equiv), so the ECO's sign-off now compares with the
RTL synthesized on the updated kit (``make eco-synth``). The second failed
the frozen check's placement on the three swapped cells that stand
flipped: AO221x1 is 0.216 um narrower than AOI221x1, so their corner moved
that much, and they are now its exceptions.

.. code-block:: text

   SIGNOFF PASS dfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed        (dfs_eco: added 4, resized 5, moved 3, 29 nets rerouted)
   PASS  mutants      2 of 2 items passed        (28 of 30, 18 of 20 in control logic, on both)
   note: 103996 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dfs``
     - ``dfs_eco``
   * - setup at SS (ps)
     - +24.6, ``re_cross_3`` to ``cross_sum_4`` in the pulse detector
     - +15.0, ``write_pointer`` to ``bank_address`` in the burst log
   * - hold at FF (ps)
     - +7.4, between two flops of FFT stage 4's shift line
     - +7.2, the same path
   * - power, IR drop (estimates)
     - 276.5 mW, 1.20%
     - 277.1 mW, 1.20%
   * - coverage, lines and branches
     - 99.6%, 99.0%
     - 99.6%, 99.0%
   * - bench runs
     - 43 s in all
     - 52 s in all

Sign-off reads setup 15 and 8 ps better than the flow's own extraction
(+9.5 and +6.8 ps). The bench's twelve runs went over the 40 s that the
bench check notes, on a machine that ran both sign-offs at once. The RTL
check rests 6 of 87,639 compare points, in the pulse detector's partial
squares, on random cycles; ``make equiv`` proves both netlists equal to the
RTL.

Not done: a clean-clone run of ``make signoff`` with the release bars, and a
measured CI. The project's own checks ran in the checkout on the same
layouts and all pass, ``check-placed`` and both target checks with their
pending rows.
