Worst paths at sign-off
=======================

These are the worst setup path at SS and the worst hold path at FF, both in
func mode, as the sign-off timing reports of the release 1.0 run give them
(``signoff run --release`` from a clean clone of fd3e2a4, reports
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of each
configuration). The second-channel build's come from the release 1.1 run,
and the spare and metal builds' from their recording sign-offs, each named
in its section. Delays are in ps. Only the largest steps of each path are
shown.

Frozen build
------------

Setup at SS, +32.1 ps. The path runs inside FFT stage 7, from an input
register to a line register, through the stage's adder and its saturation
test, which synthesis built as a chain of OR cells.

.. code-block:: text

   Startpoint: u_channelizer.u_fft.u_stage7.input_re[3]$_DFF_P_
   Endpoint:   u_channelizer.u_fft.u_stage7.line_im[0][18]$_DFF_P_
      87.3  u_channelizer.u_fft.u_stage7.input_re[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      49.3  remap18099/Y (OR5x1_ASAP7_75t_SL)
      55.5  remap12332/Y (OR5x2_ASAP7_75t_SL)
     959.5  data arrival time
     991.5  data required time (20.0 uncertainty, 32.7 reconvergence, 29.0 setup)
      32.1  slack (MET)

The clock reaches the launching flop at 380.4 ps and the capturing one at
313.9 ps after its edge, so 66 ps of the cycle go to the later launch, of
which reconvergence gives back 33. The 492 ps from the flop's output to the
line register are fifteen gates of the stage's adder and saturation test, two
OR5 cells the slowest of them.

Hold at FF, +6.7 ps. The path runs from a burst-log register to the write
data of a log macro, with only an inverter between.

.. code-block:: text

   Startpoint: u_burst_log.incoming_report[51]$_DFFE_PP_
   Endpoint:   u_burst_log.u_log_bank_1.u_macro (fakeram_256x64)
      46.6  u_burst_log.incoming_report[51]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      12.5  rebuffer845/Y (INVx4_ASAP7_75t_R)
      17.3  wire to u_macro/wd_in[51]
     280.2  data arrival time
     273.4  data required time (8.0 uncertainty, -11.6 reconvergence, 50.0 hold)
       6.7  slack (MET)

What limits it is the macro's hold time of 50 ps, which its typical-only
model gives at every corner, and the 8 ps of hold uncertainty. The launching
flop's clock comes 23 ps before the macro's, which leaves 6.7 ps. The figure
is an estimate, as every figure that rests on the macro's timing.

ECO build
---------

Setup at SS, +26.5 ps. On the updated kit the worst path moves to the track
matcher's loop: a slot's score register to the group winner of cycle 3.

.. code-block:: text

   Startpoint: u_track_matcher.g_slot[20].g_present.u_slot.score[2]$_DFF_P_
   Endpoint:   u_track_matcher.group_matched[2]$_DFF_P_
     107.3  u_track_matcher.g_slot[20].g_present.u_slot.score[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      51.1  rebuffer6705/Y (BUFx2_ASAP7_75t_L)
      52.4  _093520_/Y (OA222x2_ASAP7_75t_R)
      59.7  _115291_/Y (AO332x1_ASAP7_75t_R)
     988.7  data arrival time
    1015.2  data required time (20.0 uncertainty, 25.3 reconvergence, 14.1 setup)
      26.5  slack (MET)

The score register's output slews slowly (57 ps) into a buffer that drives
the eleven compares of its group of eight, so its clock-to-output is 107 ps.
The launch is also 60 ps later than the capture, of which reconvergence
gives back 25. The path is the best-of-eight selection of the matcher's
loop, which the plan fixes at one cycle.

Hold at FF, +8.0 ps. The same burst-log register and macro input as in the
frozen build, 1.3 ps better because the higher wire capacitance slows the
data path more than the clock path.

.. code-block:: text

   Startpoint: u_burst_log.incoming_report[51]$_DFFE_PP_
   Endpoint:   u_burst_log.u_log_bank_1.u_macro (fakeram_256x64)
      46.8  u_burst_log.incoming_report[51]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
     288.9  data arrival time
     280.9  data required time (8.0 uncertainty, -12.0 reconvergence, 50.0 hold)
       8.0  slack (MET)

Second-channel build
--------------------

From the release 1.1 run (clean clone of bcbcb14, ``signoff/dfs_mlo.toml``).

Setup at SS, +20.6 ps. The worst path runs from a ``CHANNEL_2`` register
to a fall register of the second count, through the range test of a
clear's bin (the comparator's OA332 and MAJ cells).

.. code-block:: text

   Startpoint: u_control_registers.channel_high_2[5]$_DFF_P_
   Endpoint:   u_window_confirmer.count_decrement_2[0]$_DFF_P_
     169.3  u_control_registers.channel_high_2[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      68.9  mlo_confirmer_98/Y (INVx1_ASAP7_75t_R)
      56.8  mlo_confirmer_103/Y (OA332x1_ASAP7_75t_R)
      50.0  mlo_confirmer_105/Y (MAJx2_ASAP7_75t_R)
     964.9  data arrival time
     985.5  data required time (20.0 uncertainty, 15.0 reconvergence, 30.6 setup)
      20.6  slack (MET)

The range register's QN net drives the ten comparators of the clears and the
hop, so its clock-to-output is 169 ps. That is what limits the path.

Hold at FF, +4.4 ps. The scan input of ``CHANNEL_2``'s low bit, which
follows a matcher register in its chain, with no gate between.

.. code-block:: text

   Startpoint: u_track_matcher.tolerance_amp[2]$_DFF_P_
   Endpoint:   u_control_registers.channel_high_2[0]$_DFF_P_ (SI)
      36.2  u_track_matcher.tolerance_amp[2]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     243.6  data arrival time
     239.2  data required time (8.0 uncertainty, -9.1 reconvergence, 7.4 hold)
       4.4  slack (MET)

The two flops hang on different branches of the tree, and the capture clock
comes about 26 ps after the launch clock, which a short scan hop only just
covers.

Spare build
-----------

From the recording sign-off of 1e4f732 (``signoff/dfs_spare.toml``). The
worst setup path at SS (+20.6 ps) and the worst hold path at FF (+4.4 ps)
are exactly the second-channel build's above, step for step, since the
spares load no net and the router moved no wire on those paths.

Metal build
-----------

From the recording sign-off of the patch of 857ad0c, run in the checkout
(``signoff/dfs_metal.toml``).

Setup at SS, +17.2 ps. The worst path is now the ``ID`` read, from an
address register of the register bridge through the second channel's read
decode to bit 0 of the read value, where the change's OR3 joins the ``ID``
decode in.

.. code-block:: text

   Startpoint: u_register_bridge.access_address[3]$_DFFE_PP_
   Endpoint:   u_control_registers.register_value[0]$_DFFE_PP_
      84.6  u_register_bridge.access_address[3]$_DFFE_PP_/QN (SDFHx3_ASAP7_75t_L)
      89.9  mlo_glue_093/Y (INVx1_ASAP7_75t_R)
     140.4  mlo_glue_094/Y (OR5x2_ASAP7_75t_L)
      65.2  spare_g018_or3/Y (OR3x1_ASAP7_75t_R)
     989.4  data arrival time
    1006.6  data required time (20.0 uncertainty, 30.8 reconvergence, 26.2 setup)
      17.2  slack (MET)

The OR5 drives the twelve read terms of the second channel's registers, and
the INVx1 before it drives 11 fF, so the two take 230 ps. The launch clock
comes 46.5 ps after the capture clock, of which reconvergence gives back 31.
The flow's own extraction puts the same path at +1.2 ps. The count paths
that the change closed in the flow are not among the five worst of the
``clk`` group, the last of which has +28.5 ps, so they have more.

Hold at FF, +4.3 ps. The same scan hop into ``CHANNEL_2``'s low bit as in
the second-channel and spare builds, 0.1 ps less.
