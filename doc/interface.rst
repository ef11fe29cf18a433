DFS radar detector: interface
=============================

This is what the block shows at its ports and registers. The behaviour behind
it is in :doc:`specification`. Times are counted in rising edges of the clock
named. "Edge k" of ``clk`` is the k-th rising edge.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Direction
     - Width
     - Timed on
     - Budget (``func``)
   * - west
     - ``clk``
     - in
     - 1
     -
     -
   * - west
     - ``rst_n``
     - in
     - 1
     - asynchronous
     -
   * - west
     - ``s_axis_tdata``
     - in
     - 16
     - ``clk``
     - 310 ps input delay
   * - west
     - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - 310 ps
   * - west
     - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - 310 ps
   * - east
     - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - 280 ps output delay
   * - east
     - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - 280 ps
   * - east
     - ``radar_confirmed``
     - out
     - 1
     - ``clk``
     - 280 ps
   * - south
     - ``reg_clk``
     - in
     - 1
     -
     -
   * - south
     - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     -
   * - south
     - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 50
     - ``reg_clk``
     - 2.0 ns
   * - south
     - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - 33
     - ``reg_clk``
     - 2.0 ns
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - in
     - 18
     - ``shift`` only
     - 3.0 ns in ``shift``
   * - south
     - ``scan_out[15:0]``
     - out
     - 16
     - ``shift`` only
     - 3.0 ns in ``shift``

``scan_en`` and ``test_mode`` are 0 in normal operation. Inputs are driven by
BUFx4_ASAP7_75t_R and outputs see 5 fF. Port budgets count from the mean clock
arrival at the registers.

Sample input
~~~~~~~~~~~~

``s_axis_tdata[11:0]`` carries the sample as two's complement, sign-extended
into bits 15 to 12, which are not read. ``s_axis_tuser`` flags a sample taken
while the front end changes gain. There is no ``tready``: a beat is taken at
every ``clk`` edge. ``s_axis_tvalid`` is expected high in every cycle once
detection runs. The first edge at which it is high after ``run`` is set is the
start beat, sample 0. After that every edge takes a sample; one with
``s_axis_tvalid`` low takes a zero sample, flagged, and counts in
``GAP_COUNT``. Samples are ignored while ``run`` is 0 and while ``rst_n`` is
low.

Burst reports
~~~~~~~~~~~~~

A report is one beat: ``m_axis_tvalid`` is high for exactly one edge, with
``m_axis_tdata`` valid at that edge. Reports are at least 2 edges apart.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - bin
     - bin number, 0 to 1,023 (bin b covers b x 703.125 kHz)
   * - 23:10
     - start
     - frame of the first pulse's leading edge, mod 2^14
   * - 37:24
     - last
     - frame of the last pulse's leading edge, mod 2^14
   * - 49:38
     - pri
     - pulse interval estimate in frames, up to 4,095
   * - 54:50
     - count
     - pulses in the burst, up to 31
   * - 58:55
     - width
     - widest pulse in frames, up to 15
   * - 63:59
     - amp
     - highest amplitude code, the index of the top bit of the power

The report of a burst closed in frame f by the bin at output position m
(bin b = bitrev10(m)) is at the port at edge E + D + 2m, where E is the edge
that took sample 2048 f + 2047 and D = 94. The latency of a frame's last
report position (m = 1,023) is therefore 2,140 edges, and it never changes.

``radar_confirmed`` is high for exactly one edge each time either of the
confirmer's two counts reaches ``CONFIRM_THRESHOLD``, and for one edge when
both reach it at the same edge.

Register port
~~~~~~~~~~~~~

The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and, for a
write, ``reg_wdata``, and holds all four until an edge of ``reg_clk`` at
which ``reg_ack`` is 1. ``reg_ack`` is high for exactly one edge per access,
and for a read ``reg_rdata`` is valid at that edge. At that edge the requester
may change the fields for a new access or lower ``reg_req``. The port takes a
new access at the first edge after an acknowledge at which ``reg_req`` is 1.
Accesses are 32 bits. Addresses are word addresses.

``reg_ack`` is 1 at the 5th ``reg_clk`` edge after the edge that takes the
access (about 5 ``clk`` cycles of it on the core side). An access that reads
or writes a memory word takes up to 2 edges more (1 or 2 at 250 MHz), plus
any wait for a free memory cycle; a half-0 write and a read served from the snapshot take the time
of a register access. While either domain is in reset no access is taken and
``reg_ack`` stays 0. A request still held when both resets have ended is
served then, from the start, and acknowledged once. An access that
``reg_rst_n`` alone cut off still finishes inside the block, and the next
access waits for it: its ``reg_ack`` can come as much later as the cut-off
access's own wait for a free memory cycle, at most the start sweep's 256
``clk`` cycles and the wait of its memory below.

Registers
---------

Unused bits read 0. An address that names no register reads 0 and ignores
writes. Settings (``DETECT``, ``BURST``, ``MATCH``, ``CHANNEL``,
``CHANNEL_2``, ``CONFIRM``, ``CONFIRM_THRESHOLD``) and the coefficient and twiddle windows
are written only while ``run`` is 0. Such a write while ``run`` is 1 is
acknowledged, has no effect, and sets ``STATUS.config_error``. Every register
keeps its value through ``reg_rst_n`` and takes its reset value at ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x0DF5_0004
     - [31:16] block identifier, [15:0] revision
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] run
   * - 0x0002
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] confirmed (W1C), [1] config_error (W1C), [2] sweep_busy (RO),
       [3] log_overflowed (W1C), [4] confirmed_2 (W1C)
   * - 0x0003
     - ``DETECT``
     - RW
     - 0x0210_F4A0
     - [7:0] threshold (4 fractional bits), [11:8] alpha,
       [15:12] max_pulse_width, [23:16] train_frames, [31:24] holdoff_frames
   * - 0x0004
     - ``BURST``
     - RW
     - 0x0000_3190
     - [11:0] close_frames, [16:12] min_pulses
   * - 0x0005
     - ``MATCH``
     - RW
     - 0x1042_0408
     - [7:0] tol_time, [15:8] tol_pri, [19:16] tol_width,
       [23:20] tol_amp, [31:24] stale_age (units of 64 frames)
   * - 0x0006
     - ``CONFIRM``
     - RW
     - 0x0003_02C0
     - [15:0] epoch_frames, [21:16] min_hops
   * - 0x0007
     - ``CHANNEL``
     - RW
     - 0x03FF_0000
     - [9:0] low bin, [25:16] high bin
   * - 0x0008
     - ``CONFIRM_THRESHOLD``
     - RW
     - 0x0000_0014
     - [16:0] count at which ``radar_confirmed`` pulses
   * - 0x0009
     - ``SLOTS``
     - RO
     - SLOTS
     - number of track slots
   * - 0x000A
     - ``CHANNEL_2``
     - RW
     - 0x0000_03FF
     - [9:0] low bin, [25:16] high bin of the second channel
   * - 0x0010
     - ``FRAME``
     - RO
     - 0
     - [15:0] current input frame f
   * - 0x0011
     - ``GAP_COUNT``
     - RO
     - 0
     - gap cycles since the start
   * - 0x0012
     - ``LOG_POINTERS``
     - RO
     - 0
     - [10:0] write pointer, [26:16] read pointer
   * - 0x0013
     - ``LOG_OVERFLOWS``
     - RO
     - 0
     - reports not logged because the log was full
   * - 0x0014
     - ``HOPS``
     - RO
     - 0
     - hops sent to the confirmer
   * - 0x0015
     - ``DROPPED_BURSTS``
     - RO
     - 0
     - bursts that found neither a match nor a free slot
   * - 0x0016
     - ``CONFIRM_COUNT``
     - RO
     - 0
     - [16:0] the confirmer's count of the first channel
   * - 0x0017
     - ``CONFIRMATIONS``
     - RO
     - 0
     - times ``radar_confirmed`` pulsed
   * - 0x0018
     - ``PERF_CAPTURE``
     - WO
     -
     - a write copies ``LOG_BUSY_CYCLES`` and ``BURSTS_TAKEN`` in one cycle;
       reads 0
   * - 0x0019
     - ``PERF_BUSY``
     - RO
     - 0
     - copy of ``LOG_BUSY_CYCLES``: cycles in which the log held an unread
       entry, also while ``run`` is 0, when the matcher takes none
   * - 0x001A
     - ``PERF_TAKEN``
     - RO
     - 0
     - copy of ``BURSTS_TAKEN``: entries that the matcher took
   * - 0x001B
     - ``CONFIRM_COUNT_2``
     - RO
     - 0
     - [16:0] the confirmer's count of the second channel
   * - 0x1000-0x17FF
     - coefficients
     - RW while run = 0
     -
     - memory m, word w, half k at 0x1000 + 2 (256 m + w) + k
   * - 0x1800-0x1BFF
     - twiddles
     - RW while run = 0
     -
     - memory t (0 for W_2048, 1 for W_512), word w, half k at
       0x1800 + 2 (256 t + w) + k
   * - 0x2000-0x2FFF
     - per-bin state
     - RO
     -
     - bin b, part k (0 to 3) at 0x2000 + 4 b + k
   * - 0x4000-0x47FF
     - burst log
     - RO
     -
     - entry i, half k at 0x4000 + 2 i + k
   * - 0x5000-0x57FF
     - visit history
     - RO
     -
     - bin b, half k at 0x5000 + 2 b + k

Counters are 32 bits and wrap. Writes to read-only registers and windows are
ignored. The reset values of the settings give a threshold of 10, alpha 4, a
maximum pulse width of 15, 16 training frames, a hold-off of 2 frames, bursts
that close after 400 frames without a pulse and need 3 pulses, match
tolerances of 8, 4, 2 and 4 with slots stale after 1,024 frames, epochs of
704 frames (about 1 ms), 3 hops per train, the whole band as the channel, an
empty second channel and a threshold of 20. How the two channels are counted
is described in :doc:`specification`, under *Window confirmer*.

Memory windows
~~~~~~~~~~~~~~

A memory word is wider than a register, so it is read in parts, lowest first.
Reading part 0 reads the whole word from the memory into a snapshot and
returns part 0; reading another part of the same word returns it from the
snapshot, so the parts always belong together. Reading another part of a word
that is not in the snapshot reads the word afresh into the snapshot. One
snapshot serves all the windows, so reading a word of another window
replaces it, and a half-1 write through a window, the write that reaches a
memory, empties it, so that the next read of any part reads the memory
afresh. A 64-bit write takes two accesses:
writing half 0 holds it, and writing half 1 writes that word with the half 0
written last, whichever word or window that half was written to. ``rst_n``
clears the held half, so after a reset software writes both halves again.

Per-bin state word, 128 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 35:0
     - floor, with 4 fractional bits
   * - 36
     - in_pulse
   * - 40:37
     - width of the current pulse
   * - 41
     - open
   * - 55:42
     - start
   * - 69:56
     - last
   * - 81:70
     - pri
   * - 86:82
     - count
   * - 90:87
     - max_width
   * - 95:91
     - amp
   * - 127:96
     - power of the latest unblanked frame

A burst log entry is a report as it left on ``m_axis_tdata``. A visit history
word holds bit k for epoch k.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register read of the per-bin state, burst log or visit history while
       the datapath uses that bank
     - the datapath goes first; the read takes the next free cycle of that
       bank and ``reg_ack`` comes later
   * - register read of the per-bin state or visit history while the start
       sweep runs
     - waits for the end of the sweep (up to 256 ``clk`` cycles) and reads
       the cleared word
   * - correlator write, matcher read and register read in one log bank
     - the write goes first, then the matcher's read, then the register
       read
   * - a report while the log holds 1,024 unread entries
     - reported on ``m_axis_*``, not logged, ``LOG_OVERFLOWS`` counts it
       and ``STATUS.log_overflowed`` is set
   * - a write to a setting, coefficient or twiddle while ``run`` is 1
     - acknowledged without effect, ``STATUS.config_error`` is set
   * - a write of 1 to a W1C bit of ``STATUS`` in the cycle in which its
       event sets it
     - the bit stays set
   * - a read of a coefficient or twiddle while ``run`` is 1
     - reads 0
   * - two bursts in a row for one slot
     - the second is compared with the state that the first left
   * - two slots match with the same score
     - the lower index wins
   * - no slot matches and none is free
     - the burst is dropped and ``DROPPED_BURSTS`` counts it
   * - a hop while the next epoch's clear is under way in its bank
     - the hop goes first and never waits; a clear of the same word in
       flight is abandoned and tried again, so no bit is lost and the counts
       stay exact
   * - a hop or a clear for a bin inside both channel ranges
     - both counts change in the same cycle; either count reaching the
       threshold pulses ``radar_confirmed`` once, and both in one cycle
       pulse it once
   * - a hop in the cycle in which the epoch changes
     - it sets the bit of the new epoch
   * - a register request while either domain is in reset
     - held without ``reg_ack`` until both are out of reset, then served once
   * - ``rst_n`` or ``reg_rst_n`` during an access
     - the access is dropped; if ``reg_req`` is still held after the resets
       it is served from the start and acknowledged once
   * - an access after ``reg_rst_n`` alone cut off a memory access
     - the cut-off access finishes inside the block and its word is thrown
       away; the new access is passed on only then and is served with its
       own word
   * - setting ``run`` while it is already 1
     - no effect
   * - clearing ``run``
     - no further sample is taken; work in flight completes; the next
       setting of ``run`` starts from a clean state
