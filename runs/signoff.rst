Sign-off
========

Both builds from a clean clone
------------------------------

``make signoff SIGNOFF_RECORD=--record`` was run in a clean clone of commit
1f7c08a placed beside the checkout, so that the lock check found the locked
limits. It rebuilt the frozen build from synthesis to GDS and its views, the
updated kit, the ECO stages and the ECO's GDS and views, ran every project
check on both builds (all passed), and then the two whole sign-offs one
after the other with four jobs each. The rebuilt layouts were byte-identical
in their DEF to those signed off before (frozen c86a1f57, ECO b0f15e82). The
layouts and own checks took about 12 minutes, each sign-off about 76.

Verdicts::

    SIGNOFF PASS dfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dfs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures of both were written to ``runs/signoff.csv`` and equal those
recorded before. The first whole run of the frozen build follows, and the
ECO's is in :doc:`eco_kit_update`.

Frozen build, first whole run
-----------------------------

``make signoff`` was run in a clean clone of commit 7d0461f (RTL frozen at
d78381c) with ``SIGNOFF_RECORD=--record``. It rebuilt the design from
synthesis to GDS, ran the project's own checks (four-state simulation,
routed-layout check, scan shift simulation, equivalence, target checks and
hand-off views, all passed) and then the whole sign-off in both modes at
every corner, with four jobs. The layout part took about 7 minutes and the
sign-off about 76 minutes. ``runs/signoff.csv`` holds the figures that the run
recorded.

Verdict::

    SIGNOFF PASS dfs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check was not applicable there only because the clone stood outside
the project's checkout, with no locked limits beside it. CI runs it in the
checkout, where it compares the limits and passes.

Excerpts
--------

::

    PASS  slack        42 of 42 items passed, 1284 s
            note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 2750 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
    PASS  crossings    6 of 6 items passed, 336 s
    PASS  gatesim      24 of 24 items passed, 3519 s
    PASS  drc          3 of 3 items passed, 4300 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
            note: 102644 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4581 s
    N/A   antenna      the kit has no antenna rules
    figures: ... synth_cells=80139 ... cell_area_um2=17113 power_mw=274.52 period_ns=0.694
             setup_slack_ns=0.032057 hold_slack_ns=0.006729 timed_endpoints=1.1588e+05 exceptions=12

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +32.1 ps
   * - hold slack, worst over modes and corners
     - +6.7 ps
   * - static IR drop, VDD and VSS
     - 1.20% and 1.12% (estimate: macro power is the specification's figure)
   * - power at the workload, TT
     - 274.5 mW (estimate, for the same reason)
   * - synthesized cells
     - 80,139
   * - mutants caught
     - 28 of 30 over all modules, 18 of 20 in control logic
   * - DRC
     - no marker outside the 15 rules that stock blocks break too, on 130 of
       648 windows

What was not judged
-------------------

The sign-off tool says so itself in its notes: the DRC deck ran on a sample
of windows, the fakerams are black boxes there and have typical timing
only, the kit has no antenna rules, activity comes from a run without cell
delays, and the timing of paths through the macros is an estimate.
