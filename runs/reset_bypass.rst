Reset bypass
============

The first whole sign-off run on the 10.8 um grid (commit 1e898cd, run
``full``) failed the crossing check in ``func`` mode::

    fail reset/rst_n: rst_n reaches u_control_registers.u_burst_gate.u_icg.ENA,
    which is no flip-flop, rst_n reaches u_control_registers.u_channel_gate.u_icg.ENA,
    which is no flip-flop, ... and 882 more

In ``func`` the constraints hold ``test_mode`` at 0, so the test-mode bypass
of the reset synchronizers should keep the raw pin away from the domain's
logic. Synthesis had built the bypass ``test_mode ? !reset_n_in : !stage_4``
as one OA222 cell that also carries the consensus term of the pin and the
last stage::

    OA222x2_ASAP7_75t_SL _117455_ (.A1(test_mode'), .A2(rst_n),
                                   .B1(test_mode), .B2(stage_4'),
                                   .C1(rst_n), .C2(stage_4'))

With ``test_mode`` at 0 the first factor is 1 and the second is the last
stage, but the third still depends on ``rst_n``. The function is right, but
a constant on ``test_mode`` no longer blocks the pin structurally, so the
check saw ``rst_n`` reach 885 flops and clock-gate enables.

Fix
---

The bypass in ``rtl/reset_synchronizer.sv`` is now two kept nets, the pin's
arm and the synchronizer's arm, each gated by ``test_mode`` alone, and
their OR. Synthesis gives each arm one gate::

    NOR2x1_ASAP7_75t_R _117005_ (.Y(u_core_reset.pin_reset), .A(test_mode'), .B(rst_n))

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (1e898cd)
     - After (d78381c)
   * - crossing check, ``func``
     - fails, 885 places reached by ``rst_n``
     - passes (``signoff --only crossings``)
   * - bench (lock, design, bench)
     - passes
     - passes
   * - routed netlist against the RTL
     - equal
     - equal (``make equiv``, 19 s)
   * - routed setup WNS at SS, flow (ps)
     - +22.0
     - +26.1
   * - routed hold WNS at FF, flow (ps)
     - +9.7
     - +7.3
   * - cells, taps and fill aside
     - 95,934
     - 94,234

The test-mode arm of ``rst_n`` and ``reg_rst_n`` stays under the crossing
entry of scheme ``other``, which the check takes on its reason alone.
