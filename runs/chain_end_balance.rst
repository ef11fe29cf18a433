Scan chain ends balanced
========================

Run ``new_layout`` 14, commit 9ae83e8, on the routed database of run 13.
Only the routed repair stage and the ECO changed.

Cause
-----

In shift mode the port registers of ``clk`` are the 30 first and last flops
of its 15 scan chains. The chains are stitched as strips across the die, so
their ends sit on far branches of a tree whose registers spread 46 ps at SS.
Run 13 left them 31.9 ps apart at SS, 32.1 ps on the updated kit, against
the specification's 30 ps for port registers. The early ends were nine
flops of FFT stages 5 and 6 at 294 to 299 ps, the late ones the coefficient
window's read flops at 321 to 326 ps:

.. code-block:: text

   port registers: 30, skew 31.9 ps (u_channelizer.u_fft.u_stage6.line_re[16][20]$_DFF_P_/CLK 294.1 ps
     to u_channelizer.u_polyphase_filter.u_coefficient_window.window_rdata[21]$_DFFE_PP_/CLK 326.0 ps)

Fix
---

The routed repair now starts with ``flow/balance_ports.tcl``. It times the
routed database at SS in shift mode and puts a buffer on the clock pin of
each chain end that arrives more than 26 ps before the latest, legalized
with every other cell locked. The setup and hold repair that follows sees
the new buffers, and their nets are routed with the cells that it changes.
The dfs_eco build takes this layout as its frozen start, so it inherits the
buffers.

The first try used the tree's smallest buffer, an LVT BUFx4. The script's
estimate, before the new nets were routed, gave 27 ps more latency; routed
it gave 34 ps, which put the nine ends 2 to 5 ps past the latest (spread
27.8 ps on the original kit and 30.7 ps on the updated one). An SLVT BUFx2
is estimated at 15 ps and came out at 21 ps once routed:

.. code-block:: text

   clk chain ends at SS in shift mode before: 30, spread 32.0 ps (294.1 to 326.0 ps), target 26.0 ps
     u_channelizer.u_fft.u_stage6.line_re[16][20]$_DFF_P_/CLK   294.1 ->  309.1 ps  chain_end_clock22596 BUFx2_ASAP7_75t_SL
   after, unrouted estimate: 9 buffers, spread 22.6 ps (303.4 to 326.0 ps)

Results
-------

Flow figures are from the final reports, skew from ``make check-targets``
and ``make eco-check-targets``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13, ``dfs``
     - Run 14, ``dfs``
     - Run 13, ``dfs_eco``
     - Run 14, ``dfs_eco``
   * - ``clk`` port-register skew, SS shift (ps)
     - 31.9
     - 22.5
     - 32.1
     - 25.0
   * - ``clk`` port-register skew, SS func (ps)
     - 28.4
     - 28.5
     - \-
     - 28.0
   * - setup at SS, flow (ps)
     - +9.5
     - +8.8
     - +6.8
     - +7.4
   * - hold at FF, flow (ps)
     - +11.4
     - +10.8
     - +11.5
     - +11.6
   * - cells, taps and fill aside
     - 96,886
     - 96,870
     - 96,890
     - 96,874

Shift-mode skew at TT and FF is 16.1 and 12.4 ps (``dfs``) and 17.6 and
13.3 ps (``dfs_eco``). Run 13's ``dfs_eco`` skew in ``func`` was not kept.
The ECO changed the same cells as before: four AOI221x1 swapped and one
buffer resized.

Sign-off
--------

Both sign-offs ran in the checkout at commit a09d2d4 on these layouts, side
by side at 7 jobs each and with ``--record`` (``make signoff
SIGNOFF_RECORD=--record SIGNOFF_SIDE_BY_SIDE=1 SIGNOFF_JOBS=7``), after every
project check of both builds had passed. ``signoff/dfs.toml`` took 2 h 6 min
and ``signoff/dfs_eco.toml`` 2 h 2 min.

.. code-block:: text

   SIGNOFF PASS dfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dfs_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.020883 ns, s_axis_tvalid to u_channelizer.warm_count[0]$_DFFE_PP_/D             (dfs)
   setup/func/SS  0.016219 ns, u_burst_log.write_pointer[1]$_DFFE_PP_/QN to u_burst_log.bank_address[2][1]$_DFF_P_/D  (dfs_eco)
   hold/func/FF   0.007371 ns and 0.007246 ns, u_channelizer.u_fft.u_stage4.line_im[41][12] to line_im[42][12]

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 13, ``dfs``
     - Run 14, ``dfs``
     - Run 13, ``dfs_eco``
     - Run 14, ``dfs_eco``
   * - setup at SS (ps)
     - +24.6
     - +20.9
     - +15.0
     - +16.2
   * - hold at FF (ps)
     - +7.4
     - +7.4
     - +7.2
     - +7.2
   * - power at TT, IR drop (estimates)
     - 276.5 mW, 1.20%
     - 276.5 mW, 1.20%
     - 277.1 mW, 1.20%
     - 277.1 mW, 1.20%
   * - frozen check
     - \-
     - \-
     - 7 of 7
     - 7 of 7; added 4, resized 5, moved 3, 29 nets

The setup loss in ``dfs`` is on the start-beat input path from
``s_axis_tvalid``. Both runs' routed repair found one endpoint below its
2 ps hold margin (a burst-log macro input at -0.1 ps) and still inserted
many hold buffers, 193 in run 13 and 168 in run 14 (RSZ-0032). One of run
14's, ``hold22631``, stands on ``s_axis_tvalid``'s input and adds 30 ps to
the path, which had 60.3 ps in run 13 and 30.1 ps now in the flow's view
session. The same pass on run 14's start, with its hold margin set to 0,
1, 2 and 5 ps, inserted 103, 129, 168 and 428 buffers, and each time ended
with the worst hold at +11.0 ps or more, while a timing session on that
start finds only the one endpoint below 2.5 ps. Why the pass inserts so
many buffers was not found.

A clean clone of commit f9e66a3 ran ``.ci/run`` with an empty ``HOME``. It
passed all 21 steps in 63 minutes, and its ``final.def`` of both builds had
the same SHA-256 as the signed-off layouts'. Mutants (28 of 30, 18 of 20), coverage
(99.6% and 99.0%) and the bench (twelve runs in 44 and 45 s, over the 40 s
that the bench check notes) are as in run 13. Not done: a clean-clone run
with the release bars.
