Release 1.1
===========

Release 1.1 is commit bcbcb14. We ran
``make signoff SIGNOFF_RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1`` once in a clean
clone of it, placed beside the checkout so that the lock check found the
locked limits, with an empty home folder and only the tool paths in the
environment. The machine was a fresh one, so nothing was cached. With the
release option every sign-off fails on any open item, and
``signoff/pending`` was empty.

The run rebuilt the frozen build from the RTL to GDS and its views, wrote
the updated kit, ran the kit ECO's stages, applied the second channel's
patches, synthesized the patched RTL, ran the second channel's ECO stages on
the kit ECO's routed database, and built the GDS and views of all three. It
then ran every project check of the three builds, 34 minutes after the
start, and all of them passed. At that commit the side-by-side option
started the three sign-offs together with four jobs each.

Each sign-off process holds about 13 GB, and the machine has 47 GB. Ten
minutes into the sign-offs the kernel's out-of-memory killer stopped the
sign-off of ``signoff/dfs_eco.toml``, whose log ends after its
``placement`` check. The other two went on and passed. We then ran the kit
ECO's sign-off again, alone, in the same clone and on the same build folder,
with the command that ``make signoff`` gives it
(``signoff run signoff/dfs_eco.toml -j 4 --release --out build/signoff/eco``).
It passed as well. Commit 2e8de83 takes the side-by-side option back to two
sign-offs at a time, the third after them.

Verdicts::

    SIGNOFF PASS dfs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dfs_mlo: 30 passed; not applicable: antenna, rebuilt, levels, faults
    FAIL make signoff: eco-sign-off          (the killed process)
    SIGNOFF PASS dfs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults   (alone, same clone)

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - builds and project checks of the three builds
     - 14:32
     - 34 min
   * - sign-off of ``dfs`` and ``dfs_mlo``, side by side
     - 15:06
     - 2 h 12 min and 3 h 59 min
   * - sign-off of ``dfs_eco``, alone, beside the ``dfs_mlo`` one
     - 17:20
     - 2 h 13 min

The sign-offs took longer than in release 1.0 (73 and 69 minutes one after
the other), because two of them shared the machine at every step. The
frozen build's mutant runs alone took an hour.

The final DEFs match earlier builds. The frozen (c86a1f57) and kit
ECO (b0f15e82) DEFs are byte-identical to those of release 1.0, and the
second channel's (b4b2302a) gave the figures that ``runs/signoff.csv`` holds
from the recording run of commit 66b53eb. A release run cannot record, and
its ``record`` check compared the figures with that file and passed on the
three configurations.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen build
     - ECO build
     - Second channel
   * - reference model
     - 41 passed
     - same RTL
     - 68 passed on the patched model
   * - four-state simulation
     - passed
     - same RTL
     - not part of this run. Run after it on the patched sources of this
       commit (``make mlo-four-state``, added in ea407e7), it passed with no
       unknown control output after reset
   * - floorplan and placed design
     - passed (62.0%, 205 of 205 pins on their sides, 16 chains)
     - outline, 29 macros, 207 pins and the power grid equal the frozen
       layout's, and three bad inputs failed as they should
     - outline, 29 macros, 207 pins and the power grid equal the frozen
       layout's
   * - routed layout
     - setup +26.1 ps SS, hold +7.3 ps FF, clock-pin slew 52.4 ps, 0
       router violations
     - setup +20.5 ps SS, hold +7.7 ps FF, clock-pin slew 53.8 ps, 0
       router violations
     - setup +11.0 ps SS, hold +6.0 ps FF, clock-pin slew 53.8 ps, 0
       router violations
   * - banned cells
     - not applicable
     - none of 140 among 614,970 instances, bad inputs failed as they
       should
     - none of 140 among 613,349 instances
   * - kit update and replacement stage on bad inputs
     - not applicable
     - every case behaved
     - not applicable
   * - scan shift through every chain
     - 16 of 16 chains shift
     - 16 of 16 chains shift
     - 16 of 16 chains shift, 1,869 to 1,915 flops on ``clk``
   * - equivalence of the routed netlist with the RTL
     - proved (38 s)
     - proved (41 s)
     - proved against the patched RTL (40 s)
   * - targets that sign-off does not measure
     - passed, 94,234 routed cells
     - passed, 94,234 routed cells
     - passed, 94,729 routed cells
   * - hand-off views
     - 18 of 18
     - 18 of 18
     - 18 of 18

The routed-layout figures are the flow's, in its own constraints. The
sign-off figures follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen build
     - ECO build
     - Second channel
   * - setup slack, worst mode and corner
     - +32.1 ps
     - +26.5 ps
     - +20.6 ps (``channel_high_2[5]`` to ``count_decrement_2[0]``)
   * - hold slack, worst mode and corner
     - +6.7 ps
     - +8.0 ps
     - +4.4 ps (scan input of ``channel_high_2[0]``)
   * - power at the workload, TT (estimate)
     - 274.5 mW
     - 275.1 mW
     - 275.2 mW
   * - synthesized cells
     - 80,139
     - 80,139 (same netlist)
     - 80,419 for the patched RTL
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers outside the rules that stock blocks break, 130 of 648
       windows
     - none (102,644 inside them, not judged)
     - none (102,656 inside them, not judged)
     - none (103,402 inside them, not judged)

What the sign-off noted and did not judge
-----------------------------------------

The notes are those of release 1.0. The DRC deck ran on 130 of the 648
windows, the kit has no antenna rules, the fakerams are black boxes to LVS
and DRC with typical timing only, so slack through them, power and IR drop
are estimates, and activity for power comes from a run without cell delays.
The ``rtl`` check rests 3 compare points on 20,000 random cycles in each
build (bit 8 or 9 of cross terms in ``u_pulse_detector``, of 86,937 points
in the frozen build and 87,084 in the second channel's). The project's own
equivalence check proved the three routed netlists equal to their RTL in
this run, which covers those registers too.

The second channel's bench is the one of commit 955c467, with its checks
inside the matcher run. This run gave its first coverage and gate-level
results, and both passed. Its twelve runs took 52 s under the load of two
sign-offs, and the bench check noted that over 40 s makes the gate-level and
mutant runs slow.
