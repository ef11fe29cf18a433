DFS radar detector: integration notes
=====================================

``dfs`` is the DFS radar detector of the access point's scan radio, delivered
to the chip as one hard block in the ASAP7 kit. It holds 29 fakeram macros,
runs on ``clk`` at 694 ps and has a register port on ``reg_clk`` at 4 ns. The
ports and registers are described in :doc:`interface` and the behaviour in
:doc:`specification`.

Builds
------

The block comes in two builds of one RTL, one for each release of the kit.
``dfs`` is the RTL laid out by the flow on the original kit, and ``dfs_eco``
is that layout taken onto the updated kit by the kit ECO. Both keep the
outline, macro places and pins of :doc:`frozen_floorplan` and the same power
grid, so the chip floorplan is the same for either. Both have the second
operating channel, the confirm counts held at 0, the pulse detector's floor
that follows the noise of a quiet band, and the register bridge's fix for a
window read cut off by ``reg_rst_n``. Their ``ID`` reads 0x0DF5_0004.
Neither holds spare cells.

.. list-table::
   :header-rows: 1

   * - Build
     - Kit
     - Layout
     - Views
     - Make target
     - Sign-off configuration
   * - ``dfs``
     - original (the installed ASAP7 platform)
     - ``build/layout``
     - ``build/views``
     - ``make views``
     - ``signoff/dfs.toml``
   * - ``dfs_eco``
     - updated, written into ``build/kit`` by ``eco/update_kit.py``
     - ``build/eco/layout``
     - ``build/eco_views``
     - ``make eco-views``
     - ``signoff/dfs_eco.toml``

A chip on the original kit takes ``dfs`` and a chip on the updated kit takes
``dfs_eco``, whether it runs one link or two (multi-link operation, both on
DFS channels). A chip on the updated kit must not use the ``dfs`` views,
because their timing models and SPEF were written with the original kit's
cell libraries and wire capacitance.

Chips taped out from release 1.2 (commit b023b74) use the builds of that
commit, whose layouts are rebuilt only from it. Those builds lack the floor
and the bridge's fix, and their ``ID`` revisions are 1 to 3, so software can
tell them from the current builds.

The updated kit bans every xp33 cell and every inverting AND-OR and OR-AND
cell of five or more inputs (140 cells over the four Vt flavors), and raises
M1 to M7 wire capacitance by 12% in the extraction rules and in the flow's
layer RC. The kit ECO takes the routed ``dfs`` database onto that kit by the
stages in ``eco/`` (start, replace, repair, route), as described in the "Kit
update" section of :doc:`specification`.

The ``dfs`` netlist holds four AOI221x1, which the update bans. The ECO
swaps each for an AO221x1 and an inverter, and sizes one hold buffer down to
mend a setup miss of 4.8 ps that the updated kit gave a burst-log path; no
cell of ``dfs`` moves apart from the flipped swapped cells' corners (sign-off
counted 4 added, 5 resized, 3 moved and 29 nets rerouted). ``make
check-frozen`` finds the die, core, macros, pins and supply wiring equal to
the ``dfs`` layout's.

Views
-----

``make views`` writes the ``dfs`` views from the routed layout in
``build/layout`` into ``build/views`` and then runs ``flow/check_views.py`` on
them. ``make eco-views`` does the same for the ``dfs_eco`` layout in
``build/eco/layout``, with the updated kit's Liberty and extraction rules,
into ``build/eco_views``. Every timing model is written in a layout session of
its own with only its corner loaded. With the slow and fast corners loaded
together, the fast model once took the slow corner's minimum period for
``clk`` (672 ps instead of 379 ps).

Both builds deliver the same files under the same names. Check
``layout.sha256`` in the views folder against the SHA-256 of the layout's
``final.def`` before handing a set over.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner and mode
     - Contents
   * - ``dfs.gds``
     - layout
     - all
     - routed block with the cells' layouts merged in, no metal fill
   * - ``dfs.lef``
     - abstract
     - all
     - outline, signal pins, VDD and VSS pins, obstructions
   * - ``dfs.v``
     - netlist
     - all
     - the logic and macros, without fill and tap cells
   * - ``dfs_pg.v``
     - netlist with supplies
     - all
     - every cell, fill and taps included, with VDD and VSS connected
   * - ``dfs_func_SS.lib``, ``dfs_func_TT.lib``, ``dfs_func_FF.lib``
     - timing model
     - one corner each, ``func``
     - cell ``dfs`` with its port checks, clock-to-output arcs and clock
       insertion delays
   * - ``dfs_shift_SS.lib``, ``dfs_shift_TT.lib``, ``dfs_shift_FF.lib``
     - timing model
     - one corner each, ``shift``
     - the same for the scan ports
   * - ``dfs_SS.spef``, ``dfs_TT.spef``, ``dfs_FF.spef``
     - parasitics
     - one corner each
     - extracted resistance and capacitance of every routed net
   * - ``dfs_func.sdc``, ``dfs_shift.sdc``
     - constraints
     - one mode each
     - the constraints that the block was closed with, clocks propagated
   * - ``layout.sha256``
     - record
     -
     - checksums of the routed layout that the views were written from

The timing models are written from a copy of the mode's constraints without
``set_driving_cell``, so that no driver is counted into the arcs. The
delivered SDCs keep the driver, but without its library name, so that they
can be read at any corner. The abstract is the same file in both builds.

Corners and modes
-----------------

``dfs_eco`` takes the same cell libraries from ``build/kit``, without the
banned cells.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell libraries
     - Conditions
     - Liberty operating conditions
   * - SS
     - ``asap7sc7p5t_*_SS_*``
     - 0.63 V, 100 C
     - ``PVT_0P63V_100C``
   * - TT
     - ``asap7sc7p5t_*_TT_*``
     - 0.70 V, 25 C
     - ``PVT_0P7V_25C``
   * - FF
     - ``asap7sc7p5t_*_FF_*``
     - 0.77 V, 0 C
     - ``PVT_0P77V_0C``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``scan_en``, ``test_mode``
     - Ports with timing arcs in the model
   * - ``func``
     - 694 ps
     - 4.0 ns
     - 0, 0
     - sample input, reports, register port, resets
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1
     - ``scan_in``, ``scan_out``, resets

``s_axis_tdata[15:12]`` carry the sign extension, which is never read, so they
have no arcs in either mode.

Outline and pins
----------------

The block is 353.484 um wide and 178.2 um tall, with its origin at the lower
left corner. Signals are routed on M1 to M7 inside it and M8 and M9 carry
power only. The abstract blocks M1 to M9 over the whole outline, apart from the
pins, so no chip wire may cross the block. The pins below hold for both
builds.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span (um)
   * - west
     - ``clk``, ``rst_n``, ``s_axis_*``
     - 20
     - M4
     - y 74.1 to 104.1
   * - east
     - ``m_axis_*``, ``radar_confirmed``
     - 66
     - M4
     - y 59.4 to 119.1
   * - south
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - 85
     - M5
     - x 134.0 to 142.6
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x 317.1 to 351.5

The east edge's order is frozen as it is in the PINS section of
``build/layout/final.def``. ``m_axis_tdata[60]`` stands apart from its bus,
alone at the bottom of the span, well below ``radar_confirmed``. The other 63
bits of ``m_axis_tdata`` sit above ``m_axis_tvalid`` at a 0.096 um pitch, not
in index order. The chip's route to bit 60 must be planned on its own.

.. list-table::
   :header-rows: 1

   * - Port
     - y (um), east edge at x 353.442
   * - ``m_axis_tdata[60]``
     - 59.436
   * - ``radar_confirmed``
     - 103.596
   * - ``m_axis_tvalid``
     - 113.004
   * - ``m_axis_tdata``, the other 63 bits
     - 113.100 (bit 9) to 119.052 (bit 1)

The supply pins are the block's M9 straps. Each net has 33 straps, 1.6 um
wide at a 10.8 um pitch, running north to south from y 1.071 to 177.129 um.
The first VSS strap starts at x 2.28 um and the first VDD strap at x 5.48 um.
The chip joins its supply to these straps from above. The grid is the same
in both builds. The specification limits the block's static IR drop to 3% of
the supply on each rail.

The whole sign-off run of ``signoff/dfs.toml`` read 1.20% on the worse rail at
the workload's power of 276.5 mW, and that of ``signoff/dfs_eco.toml`` 1.20%
at 277.1 mW (commit a09d2d4). The macros' power is the
specification's figure for IR analysis, so these are estimates.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every crossing between them is
synchronized inside the block, so the chip needs no timing between them at the
block's ports. ``clk`` enters on the west edge at y 89.1 um and ``reg_clk`` on
the south edge at x 138.348 um.

The insertion delays below are the clock tree paths of the ``func`` timing
models (``min_clock_tree_path`` and ``max_clock_tree_path``), from the port
to the registers, for a rising edge with an ideal transition at the port,
derates included. A chip clock tree that balances the block against other
logic should aim at the figures of the build it takes. They were read from
the views of the layouts below (`Timing of the views`_).

.. list-table::
   :header-rows: 1

   * - Clock
     - Build
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``dfs``
     - 250 to 309
     - 187 to 228
     - 150 to 183
   * - ``clk``
     - ``dfs_eco``
     - 260 to 320
     - 194 to 236
     - 155 to 189
   * - ``reg_clk``
     - ``dfs``
     - 72 to 76
     - 55 to 59
     - 45 to 49
   * - ``reg_clk``
     - ``dfs_eco``
     - 73 to 77
     - 55 to 59
     - 46 to 49

``rst_n`` and ``reg_rst_n`` are active low, may be asserted at any time and
are synchronized inside. Each must stay low for at least 8 cycles of the
slower clock (32 ns at the specified periods) with both clocks running. In
the models the resets have setup arcs only, from the block's bound of one
``clk`` period on the reset paths, and hold from them is not timed.

Scan and test mode
------------------

``scan_en`` and ``test_mode`` must be held at 0 in normal operation. For scan
both are held at 1 and the ``shift`` mode applies. Every flop but the eight
asynchronously cleared flops of the reset synchronizers is a scan flop, in 16
chains from ``scan_in[15:0]`` to ``scan_out[15:0]``. Chain 15 is on
``reg_clk`` and the other 15 on ``clk``. The kit's scan flop has only QN, so
the chains invert. In ``test_mode`` the reset synchronizers are bypassed and
the resets come straight from the pins. ``dfs_eco`` keeps the chains of
``dfs``. The scan simulation of each build shifts all 16 chains (15 of 1,885
or 1,886 flops on ``clk`` and 92 on ``reg_clk``).

Port budgets
------------

The budgets are those of :doc:`interface`. They count from the mean clock
arrival at the block's registers, not from the clock port. The SDCs express
this with ``-reference_pin`` on a register clock pin near the mean, named as
in the flat netlist, so in the chip's flat timing that name needs the block
instance's path in front. The pin is chosen on each layout, so take the SDCs
of the build that is integrated.

Inputs are driven by BUFx4_ASAP7_75t_R and outputs see 5 fF. The margins are
the worst slack of the port paths in the mode's constraints session, setup
at SS and hold at FF, in the reports ``dfs_func.rpt`` and ``dfs_shift.rpt``
of each views folder.

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference pin, ``dfs``
     - Reference pin, ``dfs_eco``
   * - ``clk``
     - ``u_channelizer.u_fft.u_twiddle8.value_im[16]$_DFF_P_/CLK``
     - ``u_channelizer.u_polyphase_filter.u_coefficient_window.read_word[240]$_DFF_P_/CLK``
   * - ``reg_clk``
     - ``u_register_port.reg_rdata[8]$_DFFE_PP_/CLK``
     - ``u_register_port.reg_rdata[26]$_DFFE_PP_/CLK``

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Setup at SS, ``dfs`` (ps)
     - Setup at SS, ``dfs_eco`` (ps)
     - Hold at FF, ``dfs`` (ps)
     - Hold at FF, ``dfs_eco`` (ps)
   * - ``s_axis_*``
     - ``clk``
     - 310 ps input delay
     - 30.1
     - 26.2
     - 21.7
     - 22.2
   * - ``m_axis_*``, ``radar_confirmed``
     - ``clk``
     - 280 ps output delay
     - 108.6
     - 109.3
     - 42.8
     - 37.0
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.0 ns input delay
     - 1,603.8
     - 1,598.3
     - 15.8
     - 16.1
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns output delay
     - 1,718.8
     - 1,711.0
     - 60.6
     - 61.8
   * - ``scan_*``, ``test_mode`` (``shift``)
     - ``clk``, and ``reg_clk`` for chain 15
     - 3.0 ns
     - 6,474.3
     - 6,465.4
     - 23.7
     - 29.4

Timing of the views
-------------------

The ``dfs`` views were written from the routed layout whose ``final.def`` has
SHA-256
``a481611a9acbc519fd01a2d2752706cb196242812d884593c44445b9c63f1393``, and
the view check passed all 18 of its items. The ``dfs_eco`` views were
written from ``build/eco/layout``, whose ``final.def`` has SHA-256
``0076bb42558d5ec23cafebca2d65aa7c246e8ad215a3a78f22b3a271b908aebc``, and
the view check passed all 18 of its items on them as well. Both layouts are
those of commit 9ae83e8, as recorded in ``layout.sha256`` in each views
folder.

The slacks below come from the view sessions, one corner each, on parasitics
extracted with each kit's own rules. The reports of these sessions give the
slack without its path.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, ``dfs`` (ps)
     - Setup WNS, ``dfs_eco`` (ps)
     - Hold WNS, ``dfs`` (ps)
     - Hold WNS, ``dfs_eco`` (ps)
   * - ``func``
     - SS
     - 8.9
     - 7.4
     - 28.7
     - 28.9
   * - ``func``
     - TT
     - 135.5
     - 131.3
     - 22.3
     - 22.8
   * - ``func``
     - FF
     - 184.0
     - 182.3
     - 10.8
     - 11.6
   * - ``shift``
     - SS
     - 6,474.3
     - 6,456.6
     - 16.0
     - 22.8
   * - ``shift``
     - TT
     - 6,639.2
     - 6,617.9
     - 19.8
     - 22.9
   * - ``shift``
     - FF
     - 6,715.0
     - 6,711.4
     - 10.8
     - 11.6

Hold at FF is 10.8 ps in both modes of ``dfs`` and 11.6 ps in both modes of
``dfs_eco``. The flow's own final reports, which load both corners and the
flow constraints, read the same figures on the same layouts. In ``dfs`` the
worst hold path runs from ``u_channelizer.u_polyphase_filter.history_word[1][2]``
into the filter history macro ``u_history_3``, whose hold figure rests on
the macro's typical-only model, and in ``dfs_eco`` from
``u_pulse_detector.next_floor[7]`` to ``u_pulse_detector.state_7[101]``.
For the ``dfs_eco`` layout that report is ``build/eco/reports/final.rpt``,
which reads setup +7.4 ps at SS and hold +11.6 ps at FF. The whole sign-offs
read hold at FF of +7.4 ps in ``dfs`` and +7.2 ps in ``dfs_eco``, and the
chip should not count on more hold margin inside the block than those.

The models' minimum period for ``clk`` and their clock-to-output delays
differ between the builds too. The clock-to-output figure is the largest
entry of the port's rising-edge tables (slowest clock transition, largest
load), as ``flow/check_views.py`` prints it.

.. list-table::
   :header-rows: 1

   * - Figure (model)
     - Build
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk`` minimum period (``func``)
     - ``dfs``
     - 685.8
     - 483.6
     - 382.3
   * - ``clk`` minimum period (``func``)
     - ``dfs_eco``
     - 687.2
     - 492.7
     - 389.0
   * - ``m_axis_tdata[0]`` clock-to-output (``func``)
     - ``dfs``
     - 763.0
     - 517.9
     - 381.6
   * - ``m_axis_tdata[0]`` clock-to-output (``func``)
     - ``dfs_eco``
     - 779.5
     - 528.9
     - 389.6
   * - ``scan_out[0]`` clock-to-output (``shift``)
     - ``dfs``
     - 965.8
     - 663.6
     - 495.5
   * - ``scan_out[0]`` clock-to-output (``shift``)
     - ``dfs_eco``
     - 992.3
     - 680.9
     - 508.2

The SPEF holds 104,436 nets in ``dfs`` and 104,440 in ``dfs_eco``. The total
net capacitance in ``dfs_SS.spef`` is 123.15 pF in ``dfs`` and 137.93 pF in
``dfs_eco``, 12% more, as the updated kit's M1 to M7 scaling gives.

What the views leave out
------------------------

- The fakerams have a typical timing view only. It is used at every corner
  with twice the usual derate (0.90 early, 1.10 late), so every figure at SS
  and FF that includes a macro arc is an estimate, in both builds. This
  covers the internal slacks and the ``clk`` minimum period in the SS and FF
  models. The IR figures are estimates too, because the macros' power is the
  specification's figure.
- Each kit's extraction rules hold one process model, so the three SPEF files
  of a build carry the same parasitics. They are extracted for timing, with
  coupling capacitance to ground, in ns, pF and ohm.
- The models leave out the exceptions that have a ``-to``, as the layout tool
  warns when it writes them. In this block those are the bounds and hold
  false paths between ``clk`` and ``reg_clk``, which apply to paths inside the
  block.
- The GDS has no metal fill.
