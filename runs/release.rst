Release 1.0
===========

Release 1.0 is commit fd3e2a4. We ran ``make signoff SIGNOFF_RELEASE=1``
once in a clean clone of it, placed beside the checkout so that the lock
check found the locked limits, with an empty home folder and only the tool
paths in the environment. With the release option the sign-off fails on any
open item, and ``signoff/pending`` was empty. The run took 2 hours 47
minutes: about 13 minutes for both layouts and the project's checks, 73 for
the frozen sign-off and 69 for the ECO's, one after the other with four
jobs each.

The run rebuilt the frozen build from the RTL to GDS and its views, wrote
the updated kit, ran the ECO stages and built the ECO's GDS and views. Both
final DEFs were byte-identical to the ones signed off before (frozen
c86a1f57, ECO b0f15e82), so the figures that ``runs/signoff.csv`` holds
from the recording run of commit 1f7c08a stand for this commit too. A
release run cannot record, and its ``record`` check compared the figures
with that file and passed on both configurations.

Verdicts::

    SIGNOFF PASS dfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS make signoff

Project checks
--------------

Every check of both builds passed in the same run. The reference model's
check, the floorplan and placement checks now run in ``make signoff`` too,
where before only CI ran them.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen build, original kit
     - ECO build, updated kit
   * - reference model
     - 41 passed
     - same RTL
   * - four-state simulation
     - passed
     - same RTL
   * - floorplan and placed design
     - passed (62.0%, 205 of 205 pins on their sides, 16 chains)
     - outline, 29 macros, 207 pins and the power grid equal the frozen
       layout's; three bad inputs failed as they should
   * - routed layout
     - setup +26.1 ps SS, hold +7.3 ps FF, clock-pin slew 52.4 ps, 0
       router violations
     - setup +20.5 ps SS, hold +7.7 ps FF, clock-pin slew 53.8 ps, 0
       router violations
   * - banned cells
     - not applicable
     - none of 140 among 614,970 instances; bad inputs failed as they
       should
   * - kit update and replacement stage on bad inputs
     - not applicable
     - every case behaved
   * - scan shift through every chain
     - 16 of 16 chains shift
     - 16 of 16 chains shift
   * - equivalence of the routed netlist with the RTL
     - proved (27 s)
     - proved (24 s)
   * - targets that sign-off does not measure
     - passed, 94,234 routed cells
     - passed, 94,234 routed cells
   * - hand-off views
     - 18 of 18
     - 18 of 18

The routed-layout figures are the flow's, in its own constraints. The
sign-off figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build, original kit
     - ECO build, updated kit
   * - setup slack, worst mode and corner
     - +32.1 ps
     - +26.5 ps
   * - hold slack, worst mode and corner
     - +6.7 ps
     - +8.0 ps
   * - power at the workload, TT (estimate)
     - 274.5 mW
     - 275.1 mW
   * - die area
     - 62,990.8 um2
     - 62,990.8 um2
   * - synthesized cells
     - 80,139
     - 80,139 (same netlist)
   * - DRC markers outside the rules that stock blocks break, 130 of 648
       windows
     - none (102,644 inside them, not judged)
     - none (102,656 inside them, not judged)

What the sign-off noted and did not judge
-----------------------------------------

The notes are the same as in the runs before. The DRC deck ran on 130 of
the 648 windows, the kit has no antenna rules, the fakerams are black boxes
to LVS and DRC with typical timing only, so slack through them, power and
IR drop are estimates, and activity for power comes from a run without cell
delays. Mutants: 28 of 30 caught over all modules and 18 of 20 in control
logic, the survivors being the four listed in ``tb/README.rst``.

The ``rtl`` check, which compares the RTL with the synthesized netlist,
noted that 3 of its 86,937 compare points (bit 9 of three cross terms in
``u_pulse_detector``) rest on 20,000 random cycles, not on a proof. The
project's own equivalence check proved the routed netlists of both builds
equal to the RTL in this run, and that proof covers those registers too.
