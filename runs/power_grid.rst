Power grid
==========

The first whole sign-off run (commit 5c8a4f5) read a static IR drop of
7.45% on VDD and 7.25% on VSS, against the specification's 3%. This run
redraws the upper straps and reads 1.20% and 1.12%.

Where the drop was
------------------

The sign-off tool feeds each rail over its pin shapes, which are the M9
straps, and spreads the workload's power (274 mW, macros included) over the
cells. The worst nodes were in the north-east corner, around x = 331 um and
y = 172 um::

    clkbuf_leaf_555_clk  VDD  M1  330.9660  171.9900  0.647816

The grid then had M7 straps at a 21.6 um pitch, M8 and M9 straps at 43.2 um,
and the last M9 pair at x = 311 um, 40 um short of the east edge. We
estimated each level's share from the average current density (about
6.3 uA/um2). A 0.544 um M7 strap carries the current of a 21.6 um wide
stripe over the 43.2 um between M8 straps, which comes to about 23 mV, and
the M8 straps between M9 pins add about 16 mV. Everything below M7 came to
less than 8 mV. So the drop was almost all in the upper straps, and it was
worst where no M9 pin was near.

Fix
---

The M7, M8 and M9 straps now all repeat every 10.8 um (``flow/settings.tcl``,
widths unchanged), so every point of the core is within 5.4 um of each
upper level and the east edge gets its own M9 pair. M8 and M9 carry no
signals, so they cost nothing. On M7 the straps take about 10% of the
tracks, where they took 5% before, and routing stayed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - 43.2 um upper pitch (5c8a4f5, sign-off run ``full``)
     - 10.8 um upper pitch (1e898cd, sign-off ``--only ir``)
   * - IR drop, VDD
     - 7.45% (52.2 mV)
     - 1.20% (8.39 mV)
   * - IR drop, VSS
     - 7.25%
     - 1.12% (7.84 mV)
   * - worst place
     - north-east corner (331, 172)
     - stage-3 delay macro (118.2, 11.9)
   * - M9 pin shapes a rail
     - 8
     - 33
   * - routed setup WNS at SS, flow (ps)
     - +9.5
     - +22.0
   * - routed hold WNS at FF, flow (ps)
     - +9.7
     - +9.7
   * - router violations, overflow
     - 0, 0
     - 0, 0
   * - cells, taps and fill aside
     - 94,508
     - 95,934

The worst drop is now at a 128-word macro in the south row, which draws its
1.5 mW through the M5 straps over it. The supply pins are the whole M9
straps, as the specification plans, so the figure counts no drop in the
chip's own grid above the block. The macros' power is the specification's
figure for IR analysis, not a measured one.
