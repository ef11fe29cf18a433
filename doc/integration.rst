DFS radar detector: integration notes
=====================================

``dfs`` is the DFS radar detector of the access point's scan radio, delivered
to the chip as one hard block in the ASAP7 kit. It holds 29 fakeram macros and
95,934 cells (taps and fill aside), runs on ``clk`` at 694 ps and has a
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
     - y 93.2 to 119.0
   * - south
     - ``reg_clk``, ``reg_rst_n``, ``reg_*``
     - 85
     - M5
     - x 134.1 to 142.8
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5
     - x 317.1 to 351.5

The supply pins are the block's M9 straps. Each net has 33 straps, 1.6 um
wide at a 10.8 um pitch, running north to south from y 1.071 to 177.129 um.
The first VSS strap starts at x 2.28 um and the first VDD strap at x 5.48 um.
The chip joins its supply to these straps from above. The specification
limits the block's static IR drop to 3% of the supply on each rail. The last
whole sign-off run missed that limit, and the drop of the current grid has not
been measured yet.

Clocks and resets
-----------------

The two clocks are asynchronous to each other. Every crossing between them is
synchronized inside the block, so the chip needs no timing between them at the
block's ports. The insertion delays below are the models' clock tree paths,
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
     - 313 to 375
     - 232 to 274
     - 184 to 220
   * - ``reg_clk``
     - south edge
     - 69 to 74
     - 53 to 57
     - 44 to 48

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
     - 49.3
     - 31.5
   * - ``m_axis_*``, ``radar_confirmed``
     - ``clk``
     - 280 ps output delay
     - 128.9
     - 27.4
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 2.0 ns input delay
     - 1,621.2
     - 12.5
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns output delay
     - 1,684.5
     - 72.5
   * - ``scan_*``, ``test_mode`` (``shift``)
     - ``clk``, and ``reg_clk`` for chain 15
     - 3.0 ns
     - 6,498.3
     - 20.7

Timing of these views
---------------------

The views were written from the routed layout whose ``final.def`` has SHA-256
``01b924d7b992e114``, routed at commit 503e832 with the M7 to M9 straps at a
10.8 um pitch. ``make views`` took 1 minute 47 seconds with 4 threads (1
minute 54 seconds in an earlier run), and the check passed all 18 of its
items. The slacks below come from the view
sessions, one corner each, on parasitics extracted with the kit's rules.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - SS
     - 22.0
     - 29.3
   * - ``func``
     - TT
     - 137.6
     - 17.1
   * - ``func``
     - FF
     - 177.9
     - 5.5
   * - ``shift``
     - SS
     - 6,508.2
     - 29.3
   * - ``shift``
     - TT
     - 6,641.2
     - 18.4
   * - ``shift``
     - FF
     - 6,709.6
     - 9.7

Hold at FF in ``func`` is 5.5 ps, on a register to register path in the FFT's
twiddle stage. The flow's own final report, which loads both corners and the
flow constraints, reads 9.7 ps on the same layout. The chip should not count
on more than 5.5 ps inside the block.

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
