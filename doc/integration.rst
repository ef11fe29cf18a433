DFS radar detector: integration notes
=====================================

``dfs`` is the DFS radar detector of the access point's scan radio, delivered
to the chip as one hard block in the ASAP7 kit. It holds 29 fakeram macros and
94,234 cells (taps and fill aside), runs on ``clk`` at 694 ps and has a
register port on ``reg_clk`` at 4 ns. The ports and registers are described
in :doc:`interface` and the behaviour in :doc:`specification`.

Views
-----

``make views`` writes the views from the routed layout in ``build/layout``
into ``build/views`` and then runs ``flow/check_views.py`` on them. Every
timing model is written in a layout session of its own with only its corner
loaded. We saw why: with the slow and fast corners loaded together, the fast
model took the slow corner's minimum period for ``clk`` (672 ps instead of
379 ps).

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
can be read at any corner.

Corners and modes
-----------------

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
pins, so no chip wire may cross the block.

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

The supply pins are the block's M9 straps. Each net has 33 straps, 1.6 um
wide at a 10.8 um pitch, running north to south from y 1.071 to 177.129 um.
The first VSS strap starts at x 2.28 um and the first VDD strap at x 5.48 um.
The chip joins its supply to these straps from above. The specification
limits the block's static IR drop to 3% of the supply on each rail. The
whole sign-off run on the layout of these views (commit 7d0461f) read 1.20%
on VDD and 1.12% on VSS at the workload's power of 274.5 mW. The macros'
power is the specification's figure for IR analysis, so these are estimates.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every crossing between them is
synchronized inside the block, so the chip needs no timing between them at the
block's ports. The insertion delays below are the clock tree paths of the
``func`` timing models (``min_clock_tree_path`` and ``max_clock_tree_path``),
from the port to the registers, for a rising edge with an ideal transition at
the port, derates included. A chip clock tree that balances the block against
other logic should aim at these.

.. list-table::
   :header-rows: 1

   * - Clock
     - Enters
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - west edge
     - 339 to 389
     - 247 to 286
     - 193 to 227
   * - ``reg_clk``
     - south edge
     - 128 to 139
     - 99 to 108
     - 83 to 91

``rst_n`` and ``reg_rst_n`` are active low, may be asserted at any time and
are synchronized inside. Each must stay low for at least 8 cycles of the
slower clock (32 ns at the specified periods) with both clocks running. In
the models the resets have setup arcs only, from the block's bound of one
``clk`` period on the reset paths, and hold from them is not timed.
``scan_en`` and ``test_mode`` must be held at 0 in normal operation.

Port budgets
------------

The budgets are those of :doc:`interface`. They count from the mean clock
arrival at the block's registers, not from the clock port. The SDCs express
this with ``-reference_pin`` on a register clock pin near the mean, named as
in the flat netlist, so in the chip's flat timing that name needs the block
instance's path in front. Inputs are driven by BUFx4_ASAP7_75t_R and outputs
see 5 fF. The margins are the worst slack of the port paths in the ``func``
constraints session, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Setup margin at SS (ps)
     - Hold margin at FF (ps)
   * - ``s_axis_*``
     - ``clk``
     - 310 ps input delay
     - 34.9
     - 21.9
   * - ``m_axis_*``, ``radar_confirmed``
     - ``clk``
     - 280 ps output delay
     - 165.0
     - 29.1
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.0 ns input delay
     - 1,148.8
     - 14.2
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns output delay
     - 1,516.4
     - 130.7
   * - ``scan_*``, ``test_mode`` (``shift``)
     - ``clk``, and ``reg_clk`` for chain 15
     - 3.0 ns
     - 6,464.5
     - 16.5

Timing of these views
---------------------

The views were written from the routed layout whose ``final.def`` has SHA-256
``c86a1f57328c937f965955c368c6126062e8cbe713de881fb5642da6fdff8283``, routed at
commit 7d0461f with the RTL frozen at d78381c and the M7 to M9 straps at a
10.8 um pitch. ``make signoff`` built the layout and the views in a clean clone
of the repository at that commit, and the view check passed all 18 of its
items. In earlier runs ``make views`` took 1 minute 47 seconds and 1 minute 54
seconds with 4 threads. The slacks below come from the view sessions, one
corner each, on parasitics extracted with the kit's rules.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - SS
     - 26.1
     - 32.2
   * - ``func``
     - TT
     - 126.5
     - 18.6
   * - ``func``
     - FF
     - 169.0
     - 7.3
   * - ``shift``
     - SS
     - 6,471.1
     - 22.2
   * - ``shift``
     - TT
     - 6,616.7
     - 16.3
   * - ``shift``
     - FF
     - 6,703.4
     - 7.3

Hold at FF is 7.3 ps in both modes. The view sessions' reports give the
slack without its path. The flow's own final report, which loads both corners
and the flow constraints, reads the same 7.3 ps on the same layout, on a
register to register path on ``clk`` from ``u_control_registers.write_hold[14]``
to ``u_channelizer.u_fft.u_twiddle2.factor_cosine[11]`` in the FFT's twiddle
stage. The chip should not count on more than 7.3 ps inside the block.

Caveats
-------

- The fakerams have a typical timing view only. It is used at every corner
  with twice the usual derate (0.90 early, 1.10 late), so every figure at SS
  and FF that includes a macro arc is an estimate. This covers the internal
  slacks and the ``clk`` minimum period in the SS and FF models.
- The kit's extraction rules hold one process model, so the three SPEF files
  carry the same parasitics. They are extracted for timing, with coupling
  capacitance to ground, in ns, pF and ohm.
- The models leave out the exceptions that have a ``-to``, as the layout tool
  warns when it writes them. In this block those are the bounds and hold
  false paths between ``clk`` and ``reg_clk``, which apply to paths inside the
  block.
- The GDS has no metal fill.
