First route
===========

This run takes commit 92d3d06, with the new flow files on top, from the
placement through the clock tree, repair, global and detailed routing and
fill to a GDS (``make gds``). Setup is read at SS and hold at FF, in the
flow constraints (scan enable free), on parasitics extracted with the
platform's rules (``reports/final.rpt``). The run was made four times, and
each fix below went into the next one.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Last pass
   * - global route overflow (gcell edges)
     - 140
     - 0
   * - router violations
     - 1
     - 0
   * - setup WNS at SS (ps)
     - \-
     - 9.5
   * - hold WNS at FF (ps)
     - -1.1 (second pass)
     - 9.7
   * - clk clock-pin slew at SS, worst (ps)
     - 66.5 (third pass)
     - 53.3
   * - clk latency at SS, mean and spread (ps)
     - \-
     - 331.8, 63.6
   * - clk port registers from the mean at SS (ps)
     - \-
     - -12.1
   * - cells, taps and fill aside
     - \-
     - 94,508
   * - utilization
     - \-
     - 64%

Congestion under the state banks
--------------------------------

The first global route overflowed by one track on 140 gcell edges, all of
them horizontal and between x = 140 and 170 um, below y = 40 um. That is the
west column of the pulse detector's first bank pair. The nets there were the
state banks' read data: the capture registers (``g_capture[*].data``, 512
flops) had been placed in the register gap west of the pair, because the
read pins sit at the far end of each 84 um bank, near the die's edge. Over
a bank only M5 to M7 are free, so every read net crossed the west bank on M6
within the 37 um that the read pins cover::

    _028530_: u_state_bank_3.u_macro/rd_out[0] @214,1; g_capture[3].data[0]/D @144,2

Cutting M6 and M7 capacity by 10% instead of 25% left 7 edges over. The
placement now fences the capture registers at the channels' mouths, above
the banks (``capture_fence``), from where the read nets rise over the banks
on M5 and M7. Global routing then had no overflow, and placed WNS went from
-22.0 to -3.4 ps, because the registers now sit beside the detector logic
that reads them.

Last router violation
---------------------

One M4 spacing marker remained at the boundary between the stacked FFT
delay memories (``u_stage3_delay_0`` and ``_1``). The upper memory's first
read pin lies 0.048 um above its edge, within M4 spacing of the lower
memory's obstruction. Stacked macros now stand ``stack_gap`` (0.54 um)
apart, and the route is clean.

Trunk width
-----------

With a rule of twice the M6 and M7 width (0.064 um), the router wrote the
whole trunk as taper at the default width, because the layers' width
table has no 0.064 um. The rule now asks 0.16 um, the table's next width,
with its wide-wire spacing of 0.072 um. Only 40 um of the trunk is tapered
at pins.

Hold and clock slew
-------------------

Detailed routing took about 7 ps of hold at FF from the global-route
estimate (global route +6.1 ps, routed -1.1 ps with a margin of 5 ps), so
hold is now repaired at global route with 15 ps in hand. One gated leaf in
the capture fence drove 33 registers 17 um from its buffer, which
legalization had left at the fence's west edge. Those pins reached 66.5 ps
of slew at SS. Bounding every leaf to 20 um instead gave a worse tree (74 ps
of spread, setup -45 ps) and was dropped. Now every leaf buffer more than
5 um off the middle of its loads is moved there before legalization (70 of
them).

Sign-off
--------

On the third pass (no port buffers yet), sign-off's ``slack`` and ``clocks``
groups passed (setup 30.6 ps, hold 8.0 ps, func and shift). ``electrical``
failed on ``port_buffers``, with 167 ports that met logic with no buffer.
Placement now runs ``buffer_ports``. On the last pass every group that
was run passed:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - ``slack``
     - setup 16.6 ps (func, SS), hold 9.5 ps (FF)
   * - ``clocks``
     - latency 322 ps at SS, skew 56 ps, port skew 14.7 ps, slew 37.6 ps at TT
   * - ``electrical``
     - 13 of 13
   * - ``placement``, ``grid``, ``routing``, ``macros``
     - all items, wire length 729,370 um

Its ``drc`` and ``lvs`` have not been run, and the fakerams are black boxes in
the GDS, because the platform ships no layout for them.

The macros hang on the register tree within 13 ps of the register mean at SS
(8 ps at FF). The tree builder reported its own skew as 52 ps on the last
pass, against 19 ps on the first, with ``-max_skew 25`` still counted as
met (CTS-0912), so the spread over all registers, 64 ps at SS, is wider than
the bound asks. The port registers, which the bound is for, stay within
12 ps of the mean.

Wall time per stage, on 8 threads, not counting the reading of the
database: placement 22 s, clock tree 9 s, repair behind the tree 19 s,
global route and its repair 19 s, detailed route and fill 25 s, extracted
report 11 s, stream 12 s. The whole flow from synthesis to GDS took about
two and a half minutes.
