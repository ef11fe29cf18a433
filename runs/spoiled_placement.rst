Spoiled placement
=================

This run shows the placed check failing on a bad input. A copy of the
placed database of :doc:`port_budgets` was changed by a short odb script,
and ``flow/check_placed.tcl`` was run on the copy, with ``FLOW_DIR`` naming
its folder and ``PENDING`` a pending file of its own:

- the macro ``u_pulse_detector.u_state_bank_1`` moved 3 um east, into its
  channel,
- the macro ``u_burst_log.u_log_bank_0`` turned from R180 to MX,
- the SI pin of ``u_output_pipeline.confirm_stage[0]`` disconnected, which
  cuts chain 7,
- the pin ``scan_out[2]`` moved to the west edge,
- a plain DFFHQNx1 flop added,
- a pending file with a ``placed_setup_slack`` row and a stale
  ``placed_sdc_unmatched`` row.

The check exited with 1 and found each change. The lines below are from a
second run of the final check script on the same copy:

.. code-block:: text

   FAIL 204 of 205 signal pins on their sides, misplaced: scan_out[2] 0.00 400.00 M5
   FAIL flops without scan: 9, of which 8 asynchronously cleared synchronizer flops (8 and 8)
   FAIL 16 chains traced: chain 7 after 564 flops: 0 next stages; chain 7 ends at ''
   FAIL scan flops on a chain: 27427 of 28776
   FAIL clk chains 564 to 1913 flops (within 10%)
   FAIL placed_macros: illegal macros: 8 (u_pulse_detector.u_state_bank_1.u_macro at 183.882 1.104 R0,
        planned 171.882 1.080 R0; ... u_burst_log.u_log_bank_0.u_macro at 228.346 140.76 MX, planned
        211.626 140.790 R180; ... overlaps u_burst_log.u_log_bank_1.u_macro; ...)
   FAIL placed_sdc_unmatched: SDC read warnings: 0, but the pending row is still there
   FAIL placed_unconstrained: check_setup findings: func: Warning: There is 1 unclocked register/latch
        pin.   extra_plain_flop/CLK Warning: There are 2 unconstrained endpoints. ...
   OPEN placed_setup_slack: func setup WNS at SS -275.3 ps, TNS -168428.7 ps (pending: WNS -275 ps at
        SS (FFT twiddle sums, polyphase sum); RTL fixes under way)
   FAIL placed design: 8 item(s)

In the first run the pin line read "205 of 205" while it named the
misplaced pin; the count was then corrected.

The reading of SDC warnings was tried on the placed database of
:doc:`placed_timing`, from a copy of ``constraints/`` whose func file had
one more line, ``set_false_path -to [get_pins u_missing/D]``:

.. code-block:: text

   FAIL placed_sdc_unmatched: SDC read warnings: 2 (func: [WARNING STA-0363] pin 'u_missing/D' not found.;
        func: [WARNING STA-0473] set_false_path does nothing: one of its lists is empty.)

The outline and the routing layers were not spoiled in either trial.
