Release 1.2
===========

Release 1.2 is commit b023b74. We ran
``make signoff SIGNOFF_RELEASE=1 SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_BUILDS="spare metal"``
once in a clean clone of it, placed beside the checkout so that the lock
check found the locked limits, with an empty home folder and only the tool
paths in the environment, and a new, empty build folder. With the release
option every sign-off fails on any open item, and ``signoff/pending`` was
empty.

The run rebuilt all five builds from the RTL: the frozen build to GDS and
its views, the updated kit, the kit ECO, the second channel's patches,
synthesis and ECO, the spare groups, and the metal patches, synthesis and
metal change. It then ran every project check of the five builds and
compared the three builds of release 1.1 with that release's record. All of
them passed. Last, it ran the sign-offs of the two new builds side by side
with four jobs each. The frozen, kit-ECO and second-channel builds were not
signed off again in this run: their sign-off verdicts are release 1.1's
(run :doc:`release_1_1`), and this run rebuilt their final DEF, GDS and
netlist byte-identical to that release's, by the hashes in
``runs/release_1_1.sha256``.

Verdicts::

    SIGNOFF PASS dfs_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dfs_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS make signoff

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
   * - builds of the five layouts, GDS included
     - 09:44
     - 18 min
   * - project checks of the five builds and the release 1.1 hashes
     - 10:02
     - 38 min
   * - sign-offs of ``dfs_spare`` and ``dfs_metal``, side by side
     - 10:40
     - 3 h 08 min and 3 h 55 min

The final layouts are those that were signed off and recorded before: the
spare build's DEF (4de86166) and netlist (9f863d60) and the metal build's
DEF (aa4fddf6) and netlist (fad66eca) are byte-identical to the checkout's
builds that the recording sign-offs read (runs :doc:`spare_build` and
:doc:`metal_eco`). A release run cannot record, and its ``record`` check
compared the figures with ``runs/signoff.csv``.

Release 1.1's builds
--------------------

``make check-release-1-1`` hashed the three rebuilt layouts and matched all
nine records::

    PASS layout hash: dfs final.def c86a1f57328c937f
    PASS layout hash: dfs final.gds 066cdb6e49595a9f
    PASS layout hash: dfs final.v 82bc74a66ce1ad59
    PASS layout hash: dfs_eco final.def b0f15e82cf6c36cc
    PASS layout hash: dfs_eco final.gds d80146bbd2a8947d
    PASS layout hash: dfs_eco final.v 1cdf9340e1728190
    PASS layout hash: dfs_mlo final.def b4b2302a71977a70
    PASS layout hash: dfs_mlo final.gds a60c4180baa83862
    PASS layout hash: dfs_mlo final.v 1fdbadf5d71b9490

``make check-release-1-1-bad`` then saw each of five changed copies (the
DEF, the netlist, the GDS, a cut GDS and a missing netlist) fail, as it
should.

Project checks
--------------

Each check below ran in this run and passed. The routed-layout figures are
the flow's, in its own constraints.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen build
     - ECO build
     - Second channel
     - Spare build
     - Metal build
   * - reference model
     - 41 passed
     - same RTL
     - 68 passed
     - same RTL as the second channel
     - 82 passed on the metal model
   * - four-state simulation
     - passed
     - same RTL
     - passed
     - same RTL as the second channel
     - passed
   * - routed layout: setup at SS, hold at FF, clock-pin slew, router
       violations
     - +26.1 ps, +7.3 ps, 52.4 ps, 0
     - +20.5 ps, +7.7 ps, 53.8 ps, 0
     - +11.0 ps, +6.0 ps, 53.8 ps, 0
     - +11.0 ps, +6.0 ps, 53.8 ps, 0
     - +1.2 ps, +6.2 ps, 53.8 ps, 0
   * - spare groups and their distance (``check-spares``), and 15 bad
       copies
     - not applicable
     - not applicable
     - not applicable
     - 1,140 spares in 114 groups, 2,508 inputs tied, every cell within
       20.82 um of a group; all 15 bad copies caught
     - not applicable
   * - banned cells
     - not applicable
     - none of 140 among 614,970 instances, bad inputs failed as they
       should
     - none of 140 among 613,349 instances
     - none of 140 among 610,673 instances
     - none of 140 among 610,673 instances
   * - outline, macros, pins and power grid against the frozen layout
     - floorplan and placement checks passed
     - 0 differences, bad inputs failed as they should
     - 0 differences
     - 0 differences
     - 0 differences
   * - scan shift through every chain
     - 16 of 16 chains, 28,137 flops
     - 16 of 16 chains, 28,137 flops
     - 16 of 16 chains, 28,186 flops
     - 16 of 16 chains, 28,186 flops
     - 16 of 16 chains, 28,186 flops
   * - equivalence of the routed netlist with the RTL
     - proved (40 s)
     - proved (40 s)
     - proved against the patched RTL (43 s)
     - proved against the second channel's RTL (39 s)
     - proved against the metal RTL (41 s)
   * - targets that sign-off does not measure: routed cells, SLVT share,
       port-register skew at SS
     - 94,234, 7.8%, 23.0 ps
     - 94,234, 7.8%, 25.0 ps
     - 94,729, 7.9%, 23.8 ps
     - 96,097, 7.8%, 23.8 ps
     - 96,097, 7.8%, 23.8 ps
   * - hand-off views
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18
     - 18 of 18

Sign-off figures
----------------

Both sign-offs passed every check, the ``record`` check included (19 of 19
figures equal to those recorded), so the figures are those of the
recording runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare build
     - Metal build
   * - setup slack, worst mode and corner
     - +20.6 ps
     - +17.2 ps
   * - hold slack, worst mode and corner
     - +4.4 ps
     - +4.3 ps
   * - frozen comparison with the start layout
     - 7 of 7 items (the second channel's layout)
     - 10 of 10 items (the spare layout; V7, M8, V8 and M9 held)
   * - goals (cells added, removed, moved, resized; nets rerouted)
     - 11 of 11 items
     - 11 of 11 items
   * - power at the workload, TT (estimate)
     - 275.2 mW
     - 275.2 mW
   * - synthesized cells
     - 80,419 (the second channel's RTL)
     - 80,444 (the metal RTL)
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers outside the rules that stock blocks break, 130 of 648
       windows
     - none (103,836 inside them, not judged)
     - none (103,833 inside them, not judged)

The notes are those of the recording runs: the DRC deck ran on 130 of the
648 windows, the kit has no antenna rules, the fakerams are black boxes to
LVS and DRC with typical timing only, so slack through them, power and IR
drop are estimates, and the four mutant survivors are those listed in
``tb/README.rst``.
The metal build's bench check noted that its runs took 47 s in all, and
that over 40 s makes the gate-level and mutant runs slow.

The two sign-offs shared the machine at every step and took longer than
the recording runs alone (2 h 32 min for the metal build at eight jobs).
Looked at about every half hour, memory in use was at most 37 GB of the
machine's 47 GB, and the kernel killed no process.
