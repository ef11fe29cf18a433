Spare build
===========

The spare groups were placed on the second channel's routed layout by
``make spare`` (commit 1e4f732), with the plan of the specification's
*Spare cells* section. The plan script found room for 49 of the 78 grid
points (29 fall on macros, halos or blocked channels), 47 of the 50 points
of the control units, and added 8 groups for coverage. Twenty groups stand
as two halves on neighbouring rows.

::

    groups 114, spares 1140, ties 228
      coverage: 8
      grid: 49
      unit u_control_registers: 15   unit u_register_bridge: 3   unit u_register_port: 2
      unit u_window_confirmer: 12    unit u_track_matcher: 11    unit u_pulse_detector: 14
    distance to the nearest group: largest 20.8 um (output10221), mean 8.5 um over 94729 cells

Two faults came up on the way. The first insert stage set each spare
dont_touch before tying it, and the database then refused the connection
(ODB-0369), so the mark is now set after the ties. The first tie nets had
the name of their tie cell, which the sign-off's netlist reader refused,
since a net and an instance of one name clash there, so the nets are now
``spare_gNNN_low``.

The route stage routed the 114 tie nets and filled again. No cell of the
start moved or changed (the insert stage checks it, and ``make
spare-check-frozen`` and sign-off's ``frozen`` check found the same).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second channel
     - Spare build
   * - setup WNS at SS (flow), ps
     - 11.0
     - 11.0
   * - hold WNS at FF (flow), ps
     - 6.0
     - 6.0
   * - router violations
     - 0
     - 0
   * - cells (taps and fill aside)
     - 94,729
     - 96,097
   * - clock-pin slew at SS, ps
     - 53.8
     - 53.8

``make check-spares`` passed every item on the final DEF (largest distance
20.82 um, 99th percentile 17.32 um), and ``make check-spares-bad`` caught
all 15 bad copies of it. A first partial sign-off (frozen, structure and
equiv) passed, and counted 1,254 added cells and 126 rerouted nets: it
leaves one tie cell of each group out of its count.

Sign-off
--------

``make signoff-spare SIGNOFF_RECORD=--record``, run in a clean clone of
1e4f732 beside the checkout with an empty home folder, rebuilt the five
stages from the RTL, passed every own check of the spare build and gave:

::

    PASS  frozen       7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed
    SIGNOFF PASS dfs_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS make signoff-spare

The figures went to ``runs/signoff.csv``: setup +20.6 ps and hold +4.4 ps,
the second-channel build's own worst paths, IR drop 1.21% on VDD and 1.13%
on VSS and power 275.2 mW (estimates), 1,254 cells added, none removed,
moved or resized, 126 nets rerouted. Mutants were caught 28 of 30 and 18 of
20, and coverage was 99.5% of lines and 99.0% of branches. The final DEF
was byte-identical to the checkout's (4de86166).
