Port budgets by mode
====================

The sign-off's early run (``make early``) on the first placed DEF of the
complete RTL failed its ``sdc`` check on four items. The constraints then
gave every port a delay in both modes, and the specification's limits give
the scan ports a budget only in shift mode and the functional ports only in
func mode:

.. code-block:: text

   FAIL  sdc          17 of 21 items passed, 176 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns
           fail input_delay/shift: reg_addr[0], ... s_axis_tdata[0], ...: no [[timing.port]] gives input_ns
           fail output_delay/shift: m_axis_tdata[0], ... reg_ack, reg_rdata[0], ...: no [[timing.port]] gives output_ns

Simply leaving the delays out does not work either. The sign-off's
``constrained`` check then finds inputs without a delay and outputs without
one, unless the port is constant in that mode.

Fix
---

The port budgets are now written once, in ``constraints/dfs_ports.sdc``,
and each mode file says which apply:

- func: the scan inputs are held at 0 by case analysis, since with
  ``scan_en`` low no flop reads them. Each scan output is now driven by an
  AND of its chain's end and ``scan_en`` (``flow/stitch.tcl``), so it is a
  constant 0 in func mode and needs no delay.
- shift: the sample and register request inputs are held at 0 by case
  analysis, since every flop takes its scan input while the chains shift.
- the layout's own constraints keep every budget, with the scan ports at a
  budget of 0, so that repair sees the shift paths too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``sdc`` items failed
     - 4
     - 1
   * - ``constrained`` items failed
     - 0
     - 0
   * - placed check, ``check_setup`` findings
     - 0
     - 0
   * - placed WNS (ps)
     - -302.7
     - -275.3

The WNS changed with the new netlist that the split constraints gave
synthesis, and with the 16 gates.

Left open
---------

The functional outputs (``m_axis_*``, ``radar_confirmed``, ``reg_ack`` and
``reg_rdata``) still toggle in shift mode, because the flops behind them
shift. They keep their func budgets there, and ``sdc`` fails
``output_delay/shift`` because the limits give them no budget in shift mode.
A trial without those delays passed ``sdc`` and failed ``constrained``
instead (``99 outputs have no set_output_delay``). Either the
specification's limits give these outputs a shift-mode budget, or the RTL
holds them still in test mode. The constraints cannot settle it alone.
