DFS radar detector: specification
=================================

The block watches the 5 GHz band for radar on behalf of an access point's
zero-wait scan radio. It takes the scan ADC's real 12-bit samples at
1.44 GS/s, splits each frame of 2,048 samples into 1,024 bins of 703 kHz,
finds pulses bin by bin, gathers them into bursts, follows hopping bursts as
trains, and raises an event when enough hops land in either of its two
operating channels. Everything runs on the sample clock ``clk`` (694 ps). A
slow register port on ``reg_clk`` (250 MHz) configures the block, loads the
memories that need contents and reads status. The ports, registers and the
burst report are specified in :doc:`interface`.

The block is one flat level, ``dfs``. Its limits (clocks, port budgets,
corners, IR drop, layers and the throughput and latency goals) are kept in
``signoff/dfs.limits.toml``.

Data flow
---------

Data moves west to east through five units. Each runs on ``clk`` and unit
boundaries are registered on both sides.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work per cycle
     - Memories
   * - Channelizer
     - ``channelizer`` (``polyphase_filter``, ``fft``)
     - one sample in, one bin out every 2 cycles
     - 6 history, 4 coefficient, 5 delay line, 2 twiddle
   * - Pulse detector
     - ``pulse_detector``
     - one bin every 2 cycles
     - 4 per-bin state, shared with the correlator
   * - Burst correlator
     - ``burst_correlator``, ``burst_log``
     - one bin every 2 cycles, at most one closed burst every 2 cycles
     - 4 burst log
   * - Track matcher
     - ``track_matcher`` (``track_slot`` x SLOTS)
     - one closed burst every 5 cycles
     - none
   * - Window confirmer
     - ``window_confirmer``
     - one hop every 5 cycles, plus the epoch clear
     - 4 visit history
   * - Register port
     - ``register_port``, ``register_bridge``, ``control_registers``
     - one access per request
     - windows onto the memories

SLOTS is 31. The slot count sets the block's size but not its throughput,
since every slot follows one candidate train and all are compared at once. It
was chosen from the first synthesis of the whole RTL (build of commit
a721e2b with the slow-corner libraries), as the count that comes nearest to
the planned 80,000 cells:

.. list-table::
   :header-rows: 1

   * - SLOTS
     - Synthesized cells
     - Cells in the slots
   * - 64
     - 95,968
     - 25,824
   * - 32
     - 80,580
     - 13,177
   * - 31
     - 79,954
     - 12,638

The channelizer holds about 47,000 of the cells (the FFT's flip-flop delay
lines and its five complex multipliers most of them), so the slots are a
sixth of the block rather than the half first estimated.

Time base
---------

While the ``run`` bit of ``CONTROL`` is 0 no sample is taken. Only register
accesses, the work in flight when ``run`` was cleared and the count of
``LOG_BUSY_CYCLES`` go on. When ``run`` is set, the block clears its state
(the start sweep, below) and waits for the first cycle with ``s_axis_tvalid``
high. That cycle is the start beat. Its sample is sample 0, and every later
``clk`` cycle carries the next sample, whether ``s_axis_tvalid`` is high or
not. Sample n belongs to frame f = n div 2048 at position p = n mod 2048.

A cycle with ``s_axis_tvalid`` low after the start beat is a gap. It enters a
zero sample, is flagged, and is counted in ``GAP_COUNT``. A sample whose
``s_axis_tuser`` is high (the front end is changing gain) is flagged too, and
keeps its value. The sample value is ``s_axis_tdata[11:0]`` as two's
complement. Bits 15 to 12 are not read.

Frame numbers in reports and per-bin state are the low 14 bits of f. The
register ``FRAME`` gives f, 16 bits, as the input side sees it.

Clearing ``run`` stops the input side at once: no further sample is taken and
no further bin leaves the channelizer. Bins, reports, log writes and hops
already in flight complete. That work uses every setting as it stands. The
track matcher takes no new entry from the burst log while ``run`` is 0.

Start sweep
~~~~~~~~~~~

The cycle after ``run`` is set, a sweep writes zero into every word of the
per-bin state and the visit history, four banks in parallel, 256 cycles. The
track slots, the log pointers, the confirmer's two counts and its epoch, and
the counters ``GAP_COUNT``, ``LOG_OVERFLOWS``, ``BURSTS_TAKEN``,
``LOG_BUSY_CYCLES``, ``HOPS``, ``DROPPED_BURSTS`` and ``CONFIRMATIONS`` are
cleared in the same cycle, and ``FRAME`` reads 0 until the start beat.
``STATUS.sweep_busy`` is 1 while the sweep runs.
The coefficients and twiddles are kept. The sweep ends long before the first
bin that uses these memories (frame 3), whatever the start beat.

Channelizer
-----------

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype filter has 4 taps x 2,048 phases = 8,192 taps, 16-bit two's
complement with 14 fractional bits (16384 is 1.0). It is symmetric, so only
h[0] to h[4095] are stored. The whole prototype is g[i] = h[i] for i < 4096
and g[i] = h[8191 - i] otherwise.

For sample n at position p the filter forms

.. code-block:: text

   acc(n) = sum over k = 0..3 of g[p + 2048 k] * x[n - 2048 (3 - k)]
   y(n)   = sat15((acc(n) + 8192) >>> 14)

so the oldest of the four frames meets g[p] and the newest g[p + 6144].
``>>>`` is an arithmetic shift (rounding half up), and sat15 clips to
-16384..16383. The filter output is 15 bits, so every FFT stage can grow by
one bit without scaling.

Storage. h[1024 m .. 1024 m + 1023] is held in coefficient memory m
(m = 0..3), four coefficients to a 64-bit word: bits 16 j + 15 .. 16 j of word
w hold h[1024 m + 4 w + j]. Phase p needs g[p], g[p + 2048],
g[p + 4096] = h[4095 - p] and g[p + 6144] = h[2047 - p], which is exactly one
coefficient from each memory, so each memory is read once every 4 cycles.

The history is three one-frame delay lines (x[n - 2048], x[n - 4096],
x[n - 6144]). Each line is 512 words of four 16-bit slots over two
256-word memories, and reads its oldest word and writes its newest word at the
same address once every 4 cycles. A slot holds the 12-bit sample and its
flag.

Blanking
~~~~~~~~

Frame f is flagged when any of its samples is flagged. Frame f is blanked
when it is one of the first three frames after the start (f < 3, counted
without wrapping), or when any of frames f - 3 - H .. f is flagged, where H is
``DETECT.holdoff_frames``. The first term covers the filter's four-frame
window, and the second the front end's settling after a gain change. The
channelizer marks a frame's bins when any of frames f - 3 .. f is flagged,
and also marks frames 0 to 2; the detector adds the hold-off. Frames 0 to 2
are blanked by their index alone and only a flagged window is extended by H
frames, so without flags frame 3 seeds the floors.

FFT
~~~

A 2,048-point radix-2\ :sup:`2` single-path delay feedback pipeline takes the
filter output, one real value per cycle, with the imaginary part 0. Its
arithmetic is defined below as an algorithm on the frame's vector
v[0..2047] = y of positions 0..2047. The pipeline performs exactly these
operations, so its output is exact to the bit.

For stage s = 1..11, with block length L = 2^(12 - s) and half H = L/2, every
block starting at B (a multiple of L) and every i in 0..H-1:

.. code-block:: text

   a = v[B + i], b = v[B + i + H]
   v[B + i]     = a + b
   v[B + i + H] = a - b

After an odd stage s = 1, 3, 5, 7, 9, the element v[B + H + i] with
i >= H/2 is multiplied by -j exactly: (x + jy)(-j) = y - jx. After an even
stage s = 2, 4, 6, 8, 10, with the pair's block length P = 2L and every block
start B (a multiple of P), the element at B + t, t = u + (P/4) r,
u in 0..P/4-1, r in 0..3, is multiplied by W_P^(u k(r)) with
k = (0, 2, 1, 3)[r]. Stage 11 has no twiddle.

Widths. The value after stage s is 15 + s bits, so the output is 26 bits.
Sums never overflow. A twiddle product is

.. code-block:: text

   re = sat((a_re C + a_im S + 8192) >>> 14)
   im = sat((a_im C - a_re S + 8192) >>> 14)

for W = C - jS, clipped to the stage's width. The factor W_N^e is
C(N, e) = round(16384 cos(2 pi e / N)) and S(N, e) = round(16384 sin(2 pi e / N)),
rounded half away from zero. W_P^0 leaves a value unchanged.

After stage 11, position t holds X[bitrev11(t)]. The bins 0 to 1,023 sit on
the even positions, so the detector receives position t = 2m, bin
b = bitrev10(m), for m = 0..1023 in that order, one every 2 cycles. We call m
the bin's output position.

Twiddle storage. Stage 2 uses W_2048^e for e up to 1,533 and stage 4 uses
W_512^e for e up to 381; both come from memories that software loads. The
W_2048 memory holds the quarter wave, e = 0..511; a factor with e = 512 q + r
is (-j)^q W_2048^r, made by swapping and negating exactly. Only e = 0 reads no
word. Every other exponent uses the stored factor, so e = 512 q takes the
factor stored for e = 0, turned by (-j)^q. The W_512 memory holds the whole
circle, e = 0..511. Word w of either memory holds two factors: bits 15..0 C(N,
2w), bits 31..16 S(N, 2w), bits 47..32 C(N, 2w + 1) and bits 63..48 S(N, 2w +
1). In the quarters whose exponent steps by 2 or 3, a multiplier needs a new
word every cycle, so each memory is read up to once per cycle. Stages 6 and 8
use W_128 and W_32 from constant tables in logic, which ``model/twiddles.py``
generates with the same rounding. Stage 10 needs only 1, -j and the factors of
magnitude C(8, 1) = 11585, so it multiplies by that constant with shifts and
adds. Each complex product is formed from three real products (with the
factors C, C + S and C - S), which gives the same integer sums before rounding
as four.

Delay lines. Stage 1 delays 1,024 real values of 16 bits (four to a word, one
256-word memory). Stage 2 delays 512 complex values and stage 3 256, one
complex value to a 64-bit word, in pairs of memories read and written on
alternate cycles. Stages 4 to 11 (128 down to 1 values, 255 in all) are
flip-flop shift registers.

Pulse detector
--------------

For each bin the detector forms the power

.. code-block:: text

   P = min(2^32 - 1, (re^2 + im^2) >> 8)

and its amplitude code A(P), the index of P's highest set bit (0 for P <= 1).
The floor F of each bin is kept with 4 fractional bits, as 16 times the power
that it stands for, in 36 bits.

Every frame in which the bins arrive is one of three kinds, for all bins
alike. Blanked frames are defined above. Unblanked frames are numbered
r = 0, 1, 2, ... from the first unblanked frame after a blanked one. Frame
r = 0 seeds the floors, frames 1 <= r < T train them, and frames r >= T detect,
with T = max(1, ``DETECT.train_frames``).

.. list-table::
   :header-rows: 1

   * - Frame
     - Pulse
     - Floor
     - Power field
   * - blanked
     - 0
     - kept
     - kept
   * - seed (r = 0)
     - 0
     - F = 16 P
     - P
   * - training (1 <= r < T)
     - 0
     - average
     - P
   * - detecting (r >= T)
     - 256 P > F x thr
     - average, unless in a pulse
     - P

thr is ``DETECT.threshold`` (unsigned, 4 fractional bits), so a pulse is a
power above thr / 16 times the floor. The average is

.. code-block:: text

   F + ((16 P - F + 2^(alpha - 1)) >>> alpha)      for alpha >= 1
   16 P                                            for alpha = 0

with alpha = ``DETECT.alpha``, on a signed difference. It rounds to the
nearest step of the floor, halves upward, so the floor settles at the mean
power instead of drifting down by a step, and it never leaves 0 to
16 (2^32 - 1). In a detecting frame the floor is averaged when the bin has no
pulse, or when the pulse's width including this frame (width_now, below) has
reached ``DETECT.max_pulse_width``; a carrier that stays on is thus taken into
the floor instead of blinding the bin. Because every blanked stretch is
followed by a new seed and new training, the floors follow a gain change.

Through a Hamming-windowed prototype of unity gain per phase, whose noise
gain is about 0.8, noise of s LSB rms at the ADC gives the bins a mean power
of about 6.4 s^2. The floors then settle within 2% of the mean power from
0.35 LSB rms at the ADC, the lowest level at which they hold, up to the top
of the power's range. Below it the power's whole steps leave some floors at
0. At the reset settings noise alone crosses the threshold of 10 in about
1.5e-4 of bins and frames from 2 LSB rms up, 2.5e-4 at 1 LSB and 6e-4 at
0.5 LSB. That is about 3.5 times e^-10, because a floor averaged at alpha 4
still varies with the last frames' noise.

Burst correlator
----------------

A pulse is a run of consecutive frames in which the bin detects. Its leading
edge is the first of them and its width the run's length, up to 15. Each
bin's open burst is kept in its per-bin word (layout in :doc:`interface`).
In frame f, after the pulse decision:

.. code-block:: text

   width_now = pulse ? (in_pulse ? min(15, width + 1) : 1) : 0
   if pulse and not in_pulse:                         leading edge
       if not open:
           open, start, last, count, pri = 1, f, f, 1, 0
           max_width, amp = 1, A(P)
       else:
           interval = min(4095, (f - last) mod 2^14)
           pri = interval if count = 1 else (3 pri + interval) >> 2
           last = f, count = min(31, count + 1)
   if pulse:
       max_width = max(max_width, width_now), amp = max(amp, A(P))
   in_pulse, width = pulse, width_now
   if not pulse and open and (f - last) mod 2^14 >= close_frames:
       close the burst; report it if count >= min_pulses
       open, start, last, count, pri, max_width, amp = 0

close_frames and min_pulses are ``BURST.close_frames`` and
``BURST.min_pulses``. These steps run in every frame from frame 3 on,
blanked ones included, where the pulse is 0.

A reported burst leaves on ``m_axis_*`` as one beat, exactly
D + 2m cycles after the cycle of frame f's last sample (sample
2048 f + 2047), where m is its output position and D = 94 is fixed by the
pipeline (see Latency). It is also written into the burst log. When the log
already holds 1,024 unread entries, it is reported but not logged, and
``LOG_OVERFLOWS`` counts it. The log decides this in the cycle after
``burst_valid``, with the read pointer as the takes before that cycle left
it, so a take in the same cycle does not make room.

Burst log
~~~~~~~~~

The log is a ring of 1,024 reports over four memories: entry i sits in bank
i mod 4 at word i div 4. It has an 11-bit write pointer and an 11-bit read
pointer, both cleared at the start; it is full when they differ by 1,024. In
a bank, the correlator's write goes first, then the matcher's read, then a
register read. The matcher's prefetch keeps the next unread entry in a
holding register, so a bank conflict never delays a take. An entry logged
while the log holds no unfetched entry is held within 4 cycles of the log's
decision, so the first take of a busy stretch comes 2 to 5 cycles after that
decision.

Track matcher
-------------

Each of the SLOTS slots holds one candidate hop train: valid,
last (14, the last pulse frame of its newest burst), pri (12), width (4),
amp (5), hops (6, saturating) and age (8, saturating). Every 64 frames, in the
cycle of the first sample of frame f with f mod 64 = 0 and f > 0, each valid
slot's age rises by one, unless that slot is written in the same cycle.

A burst B taken from the log is compared with every slot at once. A slot
matches when it is valid, not stale (age < ``MATCH.stale_age``) and

.. code-block:: text

   dt = (B.start - S.last) mod 2^14
   |dt - S.pri|          <= tol_time
   |B.pri - S.pri|       <= tol_pri
   |B.width - S.width|   <= tol_width
   |B.amp - S.amp|       <= tol_amp
   score = |dt - S.pri| + |B.pri - S.pri|

with the tolerances of ``MATCH``. The winner is the matching slot of lowest
score, and of lowest index among equal scores. The winner takes B's last,
pri, width and amp, its hops rise by one and its age returns to 0. With no
match, the free slot (invalid or stale) of lowest index is loaded from B with
hops = 1 and age 0. With no free slot, B is dropped and ``DROPPED_BURSTS``
counts it. When the slot written has hops >= ``CONFIRM.min_hops`` afterwards,
B's bin goes to the confirmer as a hop and ``HOPS`` counts it.

The comparison takes five cycles, one burst at a time:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at the end
   * - 1
     - the burst's fields fan out from 8 broadcast registers, one per
       group of 8 slots
     - per-slot differences of time, PRI, width and amplitude
   * - 2
     - tolerance compares in each slot
     - match flag and score per slot
   * - 3
     - best of each group of 8, and its lowest free slot
     - 8 group winners
   * - 4
     - best of the 8 groups
     - winning slot, or the slot to load
   * - 5
     - one-hot update of the slot's state
     - slot state

The next burst enters cycle 1 no earlier than 5 cycles after the last, so it
always meets the state that the previous burst left. Two bursts in a row for
one slot are therefore compared in order. ``BURSTS_TAKEN`` counts the entries
taken, and ``LOG_BUSY_CYCLES`` the cycles in which the log holds an unread
entry, also while ``run`` is 0, when the matcher takes none.

Window confirmer
----------------

The confirmer watches two operating channels, because an access point that
runs two links in the 5 GHz band (multi-link operation, both on DFS channels)
has one scan radio for both. Each channel is a bin range with a count of its
own, ``CHANNEL`` with ``CONFIRM_COUNT`` and ``CHANNEL_2`` with
``CONFIRM_COUNT_2``, and both counts are kept over one visit history.

The visit history holds one bit for each bin and epoch: 64 epochs, a 64-bit
word per bin, four banks on the bin's low two bits. The current epoch
e = (f div E) mod 64, with E = max(1, ``CONFIRM.epoch_frames``), changes in the
cycle of the first sample of a frame.

A hop for bin b sets bit e of word b by read-modify-write. When the bit was 0,
each count whose range holds b (``CHANNEL.low`` <= b <= ``CHANNEL.high`` for
the first count) rises by one, so a bin inside both ranges raises both counts
in the same cycle. Both counts are compared with the one
``CONFIRM_THRESHOLD``. A count reaches it when a hop's rise makes it equal,
before any fall in the same cycle. When either count reaches it,
``radar_confirmed`` pulses for one cycle and ``CONFIRMATIONS`` counts one,
also when both counts reach it in the same cycle. ``STATUS.confirmed`` is set
when the first count reaches it and ``STATUS.confirmed_2`` when the second
does, so software can tell the channels apart.

``CHANNEL_2`` is a setting, as ``CHANNEL`` is. It resets to an empty range,
low bin 1,023 and high bin 0, so the second count stays at 0 until software
writes a range. No value with the fields of ``CHANNEL`` is both an empty range
and 0, which is why ``CHANNEL_2`` does not reset to 0. Ranges may overlap, and
equal ranges make both counts move together and reach the threshold in the
same cycle.

The macros have no write mask, so clearing an epoch's bit is a
read-modify-write of every word. The clear runs ahead: during epoch e, bit
(e + 1) mod 64 of all 1,024 words is cleared in the cycles that hop accesses
leave free, and each count falls by one for each set bit cleared inside its
range. The clear needs 512 accesses in each bank and a frame offers 2,048,
of which hops take at most 820, so it ends within the epoch and no hop waits.
The window is the current epoch, the 62 before it, and the words of epoch
e - 63 that the clear has not reached yet.

A hop and the clear touch different bits, but each writes the whole word, so
a word is never under two read-modify-writes at once: a clear does not read a
word that a hop has read and not yet written, and a clear that has read a word
is abandoned before its write if a hop reads the same word, and is tried again.
The counts change only when a write is made.

Both range tests read their registers as they stand. A clear that is still
under way when ``run`` is cleared finishes with the ranges of that moment, so
when a range is written before the clear ends, its count is lowered for bits
that were set under the old range. A fall that would take a count below 0
leaves it at 0. In each cycle a count becomes max(0, count + rise - falls),
with the rise (0 or 1) and up to four falls of that cycle. The threshold test
looks at the rise alone. Each count is exact again from the next start, which
clears both.

Where events meet on the counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both counts change at the same edges: a hop's rise in the cycle after its
write is decided, a clear's fall in the cycle after its write. A count that is
read between two changes is therefore exact.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a hop's rise and up to four clears' falls in one cycle
     - the rise is compared with the threshold first, then the count moves by
       one up and by the number of falls down, and stays at 0 where it would
       go below
   * - both counts reach the threshold in one cycle
     - one pulse of ``radar_confirmed``, ``CONFIRMATIONS`` counts one, and
       both ``STATUS.confirmed`` and ``STATUS.confirmed_2`` are set
   * - a read of ``CONFIRM_COUNT`` or ``CONFIRM_COUNT_2`` while hops and
       clears change it
     - the read returns a value that the count held during the access
   * - a clear that is abandoned because a hop reads its word
     - neither count falls for it, and the clear's later write lowers each
       count whose range holds the bin, once

Register port and bridge
------------------------

A register access crosses once each way through ``register_bridge``. The
``reg_clk`` half turns a request into a toggle, which reaches ``clk`` through
a two-flop synchronizer while the address, write data and direction are held
(a qualified crossing). The ``clk`` half performs the access in
``control_registers`` and returns an acknowledge toggle, with the read data
held the same way. ``reg_ack`` and ``reg_rdata`` leave from ``reg_clk``
flops.

Register accesses to the per-bin state, the burst log and the visit history
take a cycle that the datapath leaves free: the datapath's schedule wins, the
access waits and its ``reg_ack`` comes later. The ``clk`` half passes one access
at a time to ``control_registers`` and notes it as outstanding until
``access_done``. The note is cleared by ``rst_n`` alone, because
``reg_rst_n`` leaves ``control_registers`` and the memory owners running: a
memory access that ``reg_rst_n`` cut off still ends with its memory's
``ack``, and the next access must not be passed on before that, or the late
``ack`` would answer it with the old word. The coefficient and twiddle
memories are written and read only while ``run`` is 0.

Unit interfaces
---------------

The units meet in ``dfs`` through these signals, all on ``clk``. Pulses are
high for one cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Timing
   * - ``run``, ``start``
     - ``control_registers``, all
     - ``run`` is the ``CONTROL`` bit. ``start`` pulses in the cycle after
       ``run`` is written from 0 to 1, and starts the sweep and the clears.
   * - ``frame_tick``, ``frame_index``
     - ``channelizer``, matcher and confirmer
     - ``frame_tick`` pulses when the first sample of frame f is captured;
       ``frame_index`` is f from then on.
   * - ``bin_*``
     - ``channelizer``, ``pulse_detector``
     - ``bin_valid`` pulses every second cycle with the output position m,
       the frame f, the window flag and the 26-bit bin. Position m of frame f
       is valid 64 + 2m cycles after sample 2048 f + 2047 was at the port.
   * - ``burst_valid``, ``burst_report``
     - ``pulse_detector``, ``burst_log`` and ``output_pipeline``
     - a closed burst, 22 cycles after its bin's ``bin_valid``. The output
       pipeline adds 8, which makes D = 94.
   * - ``entry_valid``, ``entry``, ``entry_take``
     - ``burst_log``, ``track_matcher``
     - the prefetched head of the log; a take in a cycle with
       ``entry_valid`` high removes it, and the next unread entry is held
       within 4 cycles.
   * - ``hop_valid``, ``hop_bin``
     - ``track_matcher``, ``window_confirmer``
     - one hop
   * - ``confirm_event``, ``confirm_event_2``
     - ``window_confirmer``, ``control_registers``, and their OR to
       ``output_pipeline``
     - the first or the second count reached the threshold
   * - ``*_window_*``
     - ``control_registers``, the memory owners
     - ``req`` pulses with the address, direction and data, which stay
       stable until ``ack``. ``ack`` pulses when the access is done, with
       the whole memory word on ``rdata``. One access is outstanding at a
       time.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 0.694 ns
     - west edge
     - everything but the register port's own half
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - south edge
     - ``register_port`` and the bridge's request half

Each reset pin is asserted asynchronously and reaches its domain through a
reset synchronizer: two flops with an asynchronous clear, then two ordinary
flops. Only the first pair has the asynchronous clear, so the domain's
synchronous resets and clock-gate enables see assertion and release on clock
edges and never change inside a setup window. A domain enters reset 2 to 3
cycles after its pin falls and leaves it 4 to 5 cycles after the pin rises.
Flops that need a reset take it synchronously, since the kit's scan flops
have no asynchronous reset, and the ``clock_gate`` wrapper ORs its domain's
reset into the enable so that gated registers see the reset edge. Datapath
registers and delay lines have no reset; their valid bits do.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Minimum length
   * - ``rst_n``
     - the ``clk`` domain: configuration (``run`` = 0), every unit, and
       both halves of the bridge
     - 8 cycles of the slower clock (32 ns at the specified periods), with
       both clocks running
   * - ``reg_rst_n``
     - the ``reg_clk`` domain and both halves of the bridge; the datapath
       and configuration are untouched
     - 8 cycles of the slower clock (32 ns at the specified periods), with
       both clocks running

The minimum covers the slower domain's synchronizer (5 cycles) with margin, so
both halves of the bridge are seen in reset together. ``reg_clk`` may stop
while no access is outstanding. Each half of the bridge is reset while either
pin is low, through its own domain's synchronizer, so the two toggles always
restart in step.

No port takes a transfer while the logic behind it is in reset. The sample
input is ignored while ``rst_n`` is low, and ``run`` is 0 after it. A register
request is not taken while either domain is in reset. ``reg_req`` and its
fields are held until ``reg_ack``; a request that is still asserted when both
domains are out of reset is served from the start and acknowledged once. An
access cut short by a reset may therefore be performed twice. Every register
write is idempotent and no read has a side effect, so that is harmless, with
one exception: a write of 1 to a W1C bit of ``STATUS`` that is performed
before ``reg_rst_n`` and again after it clears an event that set the bit
between the two (``radar_confirmed`` and the counters still show that
event).

Full scan: every flop but the eight asynchronously cleared flops of the four
reset synchronizers is a scan flop, in 16 chains (15 on ``clk``, 1 on ``reg_clk``, each
clock's chains balanced within 10%). The kit's scan flop has only QN, so the
chains invert. In ``test_mode`` the reset synchronizers are bypassed, so the
resets come straight from the pins. Clock gates take ``scan_en`` on their test
enable.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``, ``reg_clk``
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - 0.694 ns, 4.0 ns
     - 0
     - 0
   * - ``shift``
     - 10 ns each (100 MHz)
     - 1
     - 1

Memories
--------

All 29 are the kit's fakeram macros: single port, one access per cycle, read
data at the next clock edge. Each sits in its own wrapper (``sram_256x64``,
``sram_256x128``, ``sram_128x64``). The read data is taken into a flop at the
band's edge with no logic in between, and the address, data and enables are
driven from flops there too. Memory contents are not reset.

.. list-table::
   :header-rows: 1

   * - Group
     - Count
     - Macro
     - Organisation
     - Accesses
   * - filter history
     - 6
     - fakeram_256x64
     - 3 lines x 512 words, 4 samples a word
     - 1 read + 1 write per line per 4 cycles
   * - filter coefficients
     - 4
     - fakeram_256x64
     - 1,024 coefficients each, 4 a word
     - 1 read per 4 cycles
   * - FFT delay, stage 1
     - 1
     - fakeram_256x64
     - 1,024 real values, 4 a word
     - 1 read + 1 write per 4 cycles
   * - FFT delay, stage 2
     - 2
     - fakeram_256x64
     - 512 complex values, one a word
     - read and write on alternate cycles
   * - FFT delay, stage 3
     - 2
     - fakeram7_128x64
     - 256 complex values, one a word
     - read and write on alternate cycles
   * - twiddles
     - 2
     - fakeram_256x64
     - W_2048 quarter wave; W_512 whole circle; 2 factors a word
     - up to 1 read per cycle
   * - per-bin state
     - 4
     - fakeram_256x128
     - 1,024 bins, bank m mod 4 at word m div 4 for output position m
     - 1 read + 1 write per bin; each bank busy 2 of every 8 cycles
   * - burst log
     - 4
     - fakeram_256x64
     - ring of 1,024 reports, entry i in bank i mod 4
     - write at most 1 per 2 cycles, matcher read 1 per 5, register reads
   * - visit history
     - 4
     - fakeram_256x64
     - 1,024 bins x 64 epoch bits, bank b mod 4 at word b div 4
     - hop read-modify-writes first, the clear in free cycles

For IR analysis each 256-word macro draws 3 mW and each 128-word macro
1.5 mW, 84 mW in all.

Latency
-------

The latency from a frame's last sample to the report of its last output
position is D + 2 x 1023 cycles, with D = 94: 10 cycles of input capture and
filter, 2,047 cycles of FFT delay (position 0 leaves just after the frame's
last sample) plus 54 of FFT pipeline and output registers, 22 of detector and
correlator and 8 to carry the report to the east edge. That is 2,140 cycles, within the 4,200
allowed, and it never depends on the data.

Timing budget
-------------

At SS, 0.63 V, 100 C with 5% OCV, one cycle of 694 ps leaves about 500 ps
of logic and wire after 20 ps of uncertainty, about 70 ps of scan flop
clock-to-output, 25 ps of setup, 30 ps of skew and the derates. A memory read
leaves about 360 ps after its 240 ps (218 ps at the typical corner plus the
10% derate for a typical-only view), so read data goes straight into a flop.
Hold into a macro needs 58 ps (50 ps plus 8 ps of uncertainty), which a scan
flop beside it does not give at FF, so one hold cell per macro input is
budgeted. Multipliers take two stages, adders wider than 24 bits are split,
and every unit boundary that crosses more than about 100 um gets a pipeline
register.

Floorplan
---------

The outline is a rectangle twice as wide (east to west) as it is tall. Its
core holds the synthesized cells, with scan flops, and the macros
(22,492 um2) at 62% utilization. It was fixed at RTL freeze (commit d78381c):
the die is 353.484 x 178.200 um and the core 351.324 x 176.040 um, with its
lower left corner at (1.080, 1.080) um. The macro origins and orientations
and every pin's place are listed in :doc:`frozen_floorplan`, which
``flow/floorplan_record.py`` writes from the floorplan DEF. The macros are
16.72 um wide and 42 um (256x64), 84 um (256x128) or 21.6 um (128x64) tall.

The fakerams block M1 to M4 and have every signal pin on their west face. They
stand in rows along the north and south edges, in mirrored pairs whose pins
face a shared channel of 7 to 8 um, so a pair with its channel is about 42 um
wide. South-row macros are R0 or MY and north-row macros MX or R180, so the
clock, address and control pins are at the end nearest the central band.
Channels are blocked for placement and carry the pins to the band. Signals
pass over macros on M5 to M7.

.. list-table::
   :header-rows: 1

   * - x (um, about)
     - North row
     - Central band
     - South row
   * - 0 to 126
     - 6 history (3 pairs)
     - input capture, polyphase filter, FFT stages 1 to 3, first two
       multipliers, first FFT flop stages
     - 4 coefficient (2 pairs), stage-1 delay with the stacked stage-3 pair
   * - 126 to 146
     - twiddle pair from x 126
     - register port and bridge behind the south gap, FFT flop stages
     - gap for the register port pins
   * - 146 to 230
     - twiddle pair to x 168, stage-2 pair to x 210, burst log from x 210
     - last FFT stages, detector, correlator
     - 4 per-bin state (2 pairs, 84 um tall)
   * - 230 to 314
     - burst log to x 294
     - track matcher slot array, confirmer at its south edge
     - 4 visit history (2 pairs)
   * - 314 to 348
     - none
     - track matcher, output pipeline to the east pins
     - scan pins on the south edge

The sample pins and ``clk`` enter at the middle of the west edge, and the
report and event pins leave at the east edge. The register port pins and
``reg_clk`` enter through the south gap, and the scan pins sit on the south
edge east of the visit history. No band is planned above 60% density, to
leave room for the tree, hold cells, repair and the kit update's swaps. The
floorplan script reads the macro sizes from their LEFs and checks both row
lengths, the band heights and each band's density before the outline is
frozen.

Clock tree and power grid
-------------------------

``clk`` enters at the west edge and runs as a trunk along the central band on
M6 and M7, with double width and spacing, to leaf trees. The macros' clock
pins hang on the register tree, so a macro and the flops that drive it see
one latency. Skew is within 30 ps at the port registers, clock-pin slew within
60 ps at the slow corner, and insertion about 300 ps. In shift mode the port
registers are the ends of the scan chains, which lie across the whole die, so
after routing the earliest of them are given a clock buffer each to bring
them within 26 ps of the latest. ``reg_clk`` has a small tree of its own
behind the south gap.

Signals use M1 to M7, and M8 and M9 carry power only. The block's supply
pins are its M9 straps, which the chip's grid feeds, and each macro's M4
rails are joined by the M5 straps that run over it. Static IR drop is at most
3% of the supply on each rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - horizontal
     - 0.018
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.544
     - 10.8
   * - M8
     - horizontal
     - 1.6
     - 10.8
   * - M9
     - vertical
     - 1.6
     - 10.8

The pitches follow from the current. The workload draws about 0.39 A over a
core of 61,800 um2, or about 6.3 uA/um2 on average. A strap fed at both ends
of a span L, carrying the current of a stripe of width W, drops
J W R L\ :sup:`2` / 8 at its middle, where R is its resistance per um. With
the upper straps every 43.2 um this gave about 23 mV in M7 and 16 mV in M8,
and sign-off read 7.45%. At 10.8 um each upper level drops less than 2 mV,
the M5 and M6 straps about 3 mV together, and the vias and rails a few
more. Sign-off read 1.20% on the layout of release 1.2 (commit b023b74). The
M7 straps take about 10% of that layer's tracks.

Kit update
----------

A late kit release changes two things. It bans cells: every cell whose name
carries xp33, in every Vt flavor, and every AOI or OAI cell of five or more
inputs. It also raises wire capacitance per unit length by 12% on M1 to M7,
both in the extraction rules and in the layer RC that the flow estimates with
(``set_layer_rc`` of each layer, and the averaged signal and clock wire RC).
Resistance, vias, M8 and M9 are unchanged. The block takes the release by an
ECO on the routed database of the ``dfs`` build, with the same targets, and
the result is the ``dfs_eco`` build. The ECO leaves the RTL, the flow's
scripts and the ``dfs`` database as they are, so make still rebuilds
``dfs`` unchanged.

Banned cells
~~~~~~~~~~~~

The release names the AOI and OAI families, but the kit has inverting
AND-OR and OR-AND cells under other names too, such as A2O1A1O1Ixp25 (five
inputs) and O2A1O1Ixp33. We read the ban in its stricter form, because that
form satisfies both readings. A cell is banned when its name carries xp33,
or when its one output, written by Liberty as a sum of products, uses both
operators with every input complemented and the cell has five or more input
pins in Liberty. Inputs are counted from Liberty, not from the name. NAND5
and NOR5 have a single operator and stay allowed, as do the non-inverting AO
and OA cells of any size.

This bans 35 cells in each of the four flavors (R, L, SL and the SRAM
flavor): 30 xp33 cells and 5 inverting complex cells that are not xp33
(A2O1A1O1Ixp25, AOI221x1, AOI221xp5, AOI322xp5 and OAI221xp5). The list is
written with the updated kit, one cell a line with its reason.

Synthesis and repair keep off every xp cell, so AOI221x1, in any flavor, is
the only banned cell that the flow can use. The ``dfs`` netlist holds four
(three SL and one L). The replacement stage is also
tested on banned cells planted in a copy of the database. A banned cell is swapped for
an allowed cell of the same function and pins where one exists (AOI21xp33 to
AOI21x1), or for its non-inverting twin followed by an inverter (AOI221xp5 to
AO221x1 and INVx1). Eleven functions have neither among the cells that the
flow allows (A2O1A1Ixp33 and OAI321xp33, for example). An instance of one of
them stops the stage, because decomposing it onto other cells is not
implemented.

The update script
~~~~~~~~~~~~~~~~~

``eco/update_kit.py`` writes the updated kit into ``build/kit`` as a platform
folder laid out as the installed one, so that every script takes it through
``PLATFORM_DIR``. It holds the Liberty of the five cell groups for every Vt
flavor and corner without the banned cells, the cell LEFs without them, the
extraction rules with the coupling and fringe columns of every M1 to M7 table
scaled by 1.12, the layer RC scaled the same way, and the ban list. Files
that the update leaves alone are links to the installed kit. Cell Liberty
outside the five groups is left out, since it would still hold banned cells.
The script stops where a file, a table of a scaled layer or a line of the
layer RC that it expects is missing, or where a flavor has no cell for one
of the two rules. The abstracts of the banned cells are written to a LEF of
their own, ``banned_cells.lef``. Only the ECO's sign-off reads it, to read the
``dfs`` layout that the ECO starts from, and the banned-cell scan keeps every
banned cell out of the ECO's layout.

ECO stages
~~~~~~~~~~

Each stage is one script on the database of the stage before, under
``build/eco``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - start
     - ``eco/start.tcl``
     - times the routed ``dfs`` database on the updated kit before any edit,
       and counts the banned instances by cell
   * - replace
     - ``eco/replace.tcl``
     - swaps every banned instance as above, with every other cell locked
       while the new and resized cells are legalized
   * - repair
     - ``eco/repair.tcl``
     - resizes tree buffers whose nets bring a clock pin over 57 ps at SS,
       then repairs slew, capacitance, setup and hold where the updated kit
       shows a violation, again with every unchanged cell locked
   * - route
     - ``eco/route.tcl``
     - routes the nets of the changed cells again by incremental global and
       detailed routing, then fills
   * - report
     - ``flow/final_report.tcl``
     - timing on the extracted ECO layout, router violations and the trees

The repair stage aims 3 ps under the 60 ps clock-pin target, for the
detailed router's changes to the resized nets. Its hold margin is 2 ps, since
on the updated kit the ``dfs`` layout has 11.5 ps of hold at FF before any
edit.

The ECO's bounds on removed, added, resized and moved cells and on rerouted
nets follow from its start record, and stand as goals in the ECO's sign-off
configuration. That configuration also holds ports, pins, pin order, outline,
placement and clock tree to the ``dfs`` layout. On the updated kit the start
record shows the four banned instances, no clock pin over its target and
setup -4.0 ps at SS on one burst-log path. The bounds are therefore no cell
removed, at most 4 added (the inverters), 8 resized (the four swaps and a
few cells that repair may resize in place) and 4 moved (AO221x1 is 0.216 um
narrower than AOI221x1, so a swapped cell that stands flipped has its corner
that much further east), and at most 40 nets rerouted (the changed cells'
nets and a few neighbours that the detailed router may reroute to clear its
first-pass violations). Those moved cells are the exceptions to placement.

The folders ``eco/mlo``, ``eco/spare`` and ``eco/metal`` hold the ECO stages
that made the second-channel, spare and metal builds of release 1.2. They
are not part of the build and run only at commit b023b74.
