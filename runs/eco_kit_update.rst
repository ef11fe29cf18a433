ECO onto the updated kit
========================

The frozen routed database (commit 7d0461f, RTL frozen at d78381c) was
taken onto the updated kit by the ECO stages of ``eco/`` (``make
eco-layout``, at commit 50346d1). The kit was written by
``eco/update_kit.py``: 35 banned cells removed in each Vt flavor, and M1 to
M7 capacitance scaled by 1.12 in the extraction rules and in the layer RC
(measured in :doc:`capacitance_update`).

Start record
------------

The start stage timed the frozen database on the updated Liberty and
extraction rules before any edit. No banned instance was found. Setup lost
5.6 ps at SS and hold at FF moved by +0.4 ps, both still met. The clock
report, one corner a session, found the one miss of the run::

    FAIL clk clock-pin slew at SS func: 60.7 ps at u_pulse_detector.g_capture[2].u_capture_gate.u_icg/CLK (gates), 1 of 28274 pins over (limit 60 ps)
    INFO clk worst slew by kind at SS func: tree 75.4, gates 60.7, registers 53.8, macros 34.1 ps

The gate hangs on ``clknet_leaf_1_clk``, a net of 26 fF of wire that its
BUFx12f driver spreads over 90 um to eight tree buffers and the gate. Its
wire capacitance rose by 12% with the update, and the frozen layout had
left the gate 2.9 ps under the target on the original kit. No other clock
pin came within 6 ps of the target, and no signal net broke a slew,
capacitance or fanout limit.

Fix
---

The repair stage resizes each tree buffer whose net brings a clock pin over
57 ps at SS to the next clock buffer up. That took one buffer,
``clkbuf_leaf_1_clk``, from BUFx12f to BUFx16f. With every other cell locked,
the legalizer placed it 0.9 um from its old place. Setup and hold needed no
repair. The route stage routed the buffer's two nets again: detailed routing
cleared 7 first-pass violations in one iteration, and the router reports
none. Sign-off counts 7 nets rerouted.

The stronger buffer brings its subtree about 10 ps earlier, so the spread of
the register latencies grew from 38.3 to 40.5 ps at SS, and the port
registers' skew from 14.4 to 16.9 ps in func mode (limit 30 ps). In shift
mode it is 25.0 ps.

.. list-table::
   :header-rows: 1

   * - Figure (flow, extracted)
     - Frozen, original kit
     - Frozen, updated kit
     - ECO, updated kit
   * - setup WNS at SS
     - +26.1 ps
     - +20.5 ps
     - +20.5 ps
   * - hold WNS at FF
     - +7.3 ps
     - +7.7 ps
     - +7.7 ps
   * - clock-pin slew at SS, worst pin
     - 57.8 ps
     - 60.7 ps
     - 53.8 ps
   * - clock-pin slew at TT, worst pin
     - \-
     - 43.8 ps
     - 38.8 ps
   * - tree-buffer input slew at SS (reported, not judged)
     - 70.8 ps
     - 75.4 ps
     - 75.3 ps
   * - port-register skew at SS, func and shift
     - at most 23.0 ps
     - 14.4 ps (func)
     - 16.9 and 25.0 ps
   * - banned instances
     - \-
     - 0
     - 0
   * - cells resized, added, removed
     - \-
     - \-
     - 1, 0, 0
   * - router violations
     - 0
     - \-
     - 0

The ECO database built twice, once by hand and once by ``make eco-layout``
into another folder, was byte-identical in its DEF and netlist.

The first GDS of the ECO was merged with the kit's folder given as a
relative path. KLayout reads the LEF and cell layout paths from the DEF's
folder, found none, and wrote a GDS with 253 cells and 701,714 instances in
the top, every standard cell empty, with warnings only. With the absolute
path it holds 259 cells and 1,594,045 instances. The Makefile now gives the
kit's path in full, and ``flow/gds.py`` fails when a standard cell has no
layout (seen on the relative path: ``FAIL GDS merge: 229 standard cells have
no layout``).

Checks on the ECO database
--------------------------

Each passed on the ECO layout at commit 50346d1 or dd65d41:

- ``make check-banned``: none of the 140 banned cells among 614,970
  instances. ``make check-kit-bad`` makes it fail on a copy of the netlist
  with three planted xp33 cells, and makes the update script fail on a
  missing Liberty file, rules without M5 tables, layer RC without its clock
  line and a flavor without xp33 cells.
- ``make check-frozen``: die, core, 29 macros with their orientation, 207
  pins with their layer, and the 111,319 lines of supply wiring equal to the
  frozen layout's. ``make check-frozen-bad`` shows it failing on a moved
  macro, a moved pin and a moved M7 strap.
- ``make check-replace-cases``: nine banned instances planted in a copy of
  the frozen database were all replaced (six by a twin, three by the
  non-inverting cell and an inverter), and a banned cell without a
  replacement stopped the stage.
- ``make eco-check-targets``, ``make eco-scan-sim`` (16 chains, 28,137 scan
  flops, with the frozen chain list) and ``make eco-equiv`` (the ECO netlist
  equal to the RTL, 26 s), and ``make eco-views`` (18 checks passed).

Sign-off
--------

``signoff run signoff/dfs_eco.toml -j 4 --record`` ran whole, both modes at
every corner, on the ECO layout (the database above, with its GDS). The
configuration takes the updated Liberty and extraction rules by a second
entry of each locked corner, the updated cell LEFs under ``[platform]``, and
the frozen routed DEF as the ``[frozen]`` start. It took 75 minutes.

Verdict::

    SIGNOFF PASS dfs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Excerpts::

    PASS  frozen       8 of 8 items passed, 380 s
            note: placement: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  slack        42 of 42 items passed, 1150 s
            note: paths that touch fakeram7_128x64, fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
    PASS  ir           2 of 2 items passed, 3011 s
    PASS  drc          3 of 3 items passed, 4233 s
            note: the deck ran on 130 of the die's 648 windows; --seed draws others
            note: 102656 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  goals        11 of 11 items passed, 0 s
    figures: cells_added=0 cells_removed=0 cells_resized=1 cells_moved=1 nets_rerouted=7
    figures: ... power_mw=275.1 period_ns=0.694 setup_slack_ns=0.026457 hold_slack_ns=0.008008

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Frozen, original kit (7d0461f)
     - ECO, updated kit (50346d1)
   * - setup slack, worst over modes and corners
     - +32.1 ps
     - +26.5 ps
   * - hold slack, worst over modes and corners
     - +6.7 ps
     - +8.0 ps
   * - static IR drop, VDD and VSS (estimate)
     - 1.20% and 1.12%
     - 1.20% and 1.13%
   * - power at the workload, TT (estimate)
     - 274.5 mW
     - 275.1 mW
   * - DRC markers in the rules that stock blocks break, not judged
     - 102,644
     - 102,656
   * - mutants caught
     - 28 of 30
     - 28 of 30

The ``record`` check had no ECO row to compare with on this first run, and
wrote the figures to ``runs/signoff.csv``. The lock check passed in the
checkout.

Not done: the replacement stage maps eleven banned functions to nothing,
since no allowed cell of the same or the complement function exists for
them, and decomposition onto several cells is not written. The frozen
netlist uses none of them, and an instance of one stops the stage.
