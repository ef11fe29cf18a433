#!/usr/bin/env python3
"""Bit-exact reference model of the DFS radar detector."""

from pathlib import Path
import re
import sys

sys.path.insert(0, str(Path(__file__).resolve().parent))

from twiddles import cos_factor, sin_factor  # noqa: E402


def package_slots():
    """SLOTS as the RTL package sets it."""
    package = Path(__file__).resolve().parent.parent / "rtl" / "dfs_pkg.sv"
    found = re.search(r"^\s*parameter\s+int\s+SLOTS\s*=\s*(\d+)\s*;", package.read_text(), re.MULTILINE)
    if found is None:
        raise ValueError(f"no SLOTS parameter in {package}")
    return int(found.group(1))


FRAME = 2048
BINS = 1024
SLOTS = package_slots()
LOG_ENTRIES = 1024
TIME_MASK = (1 << 14) - 1
POWER_MAX = (1 << 32) - 1
FLOOR_MAX = 16 * POWER_MAX
POWER_MAX_1_0 = (1 << 24) - 1

# Report timing, in clk cycles after the frame's last sample. burst_valid is 8
# cycles ahead of the port, and the log decides on the entry in the cycle after it.
REPORT_DELAY = 94
LOG_DECISION_AHEAD = 7

# Register addresses
ID = 0x0000
CONTROL = 0x0001
STATUS = 0x0002
DETECT = 0x0003
BURST = 0x0004
MATCH = 0x0005
CONFIRM = 0x0006
CHANNEL = 0x0007
CONFIRM_THRESHOLD = 0x0008
SLOTS_REGISTER = 0x0009
CHANNEL_2 = 0x000A
FRAME_REGISTER = 0x0010
GAP_COUNT = 0x0011
LOG_POINTERS = 0x0012
LOG_OVERFLOWS = 0x0013
HOPS = 0x0014
DROPPED_BURSTS = 0x0015
CONFIRM_COUNT = 0x0016
CONFIRMATIONS = 0x0017
PERF_CAPTURE = 0x0018
PERF_BUSY = 0x0019
PERF_TAKEN = 0x001A
CONFIRM_COUNT_2 = 0x001B

RESET_VALUES = {
    DETECT: 0x0210F4A0,
    BURST: 0x00003190,
    MATCH: 0x10420408,
    CONFIRM: 0x000302C0,
    CHANNEL: 0x03FF0000,
    CONFIRM_THRESHOLD: 0x00000014,
}

# Builds: release 1.0 (dfs and dfs_eco), dfs_mlo with the second channel,
# dfs_metal, the metal revision of the spare build, whose counts hold at 0, and
# revision 4, dfs_metal's back end with the floors in sixteenths of a power step
RELEASE_1_0 = "1.0"
DFS_MLO = "dfs_mlo"
DFS_METAL = "dfs_metal"
REVISION_4 = "revision 4"
BUILD_ID = {RELEASE_1_0: 0x0DF50001, DFS_MLO: 0x0DF50002, DFS_METAL: 0x0DF50003, REVISION_4: 0x0DF50004}

# CONFIRM_COUNT and CONFIRM_COUNT_2 are 17-bit registers
COUNT_MASK = 0x1FFFF

# Low bin 1,023 and high bin 0, an empty range
CHANNEL_2_RESET = 0x000003FF


def bitrev(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


BIN_OF_POSITION = [bitrev(m, 10) for m in range(BINS)]
POSITION_OF_BIN = [0] * BINS
for _m, _b in enumerate(BIN_OF_POSITION):
    POSITION_OF_BIN[_b] = _m


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def clip(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def amplitude_code(power):
    return power.bit_length() - 1 if power > 1 else 0


# Settings


class Settings:
    """The register settings of one build, decoded as the block reads them."""

    def __init__(self, registers=None, build=REVISION_4):
        if build not in BUILD_ID:
            raise ValueError(f"unknown build {build!r}")
        self.build = build
        self.second_channel = build in (DFS_MLO, DFS_METAL, REVISION_4)
        # dfs_metal on: a fall that would take a count below 0 leaves it at 0
        self.count_holds_at_zero = build in (DFS_METAL, REVISION_4)
        self.fine_floor = build == REVISION_4
        self.state_fields = STATE_FIELDS if self.fine_floor else STATE_FIELDS_1_0
        self.addresses = list(RESET_VALUES) + ([CHANNEL_2] if self.second_channel else [])
        values = dict(RESET_VALUES)
        if self.second_channel:
            values[CHANNEL_2] = CHANNEL_2_RESET
        values.update(registers or {})
        self.registers = values
        detect = values[DETECT]
        self.threshold = detect & 0xFF
        self.alpha = (detect >> 8) & 0xF
        self.max_pulse_width = (detect >> 12) & 0xF
        self.train_frames = (detect >> 16) & 0xFF
        self.holdoff_frames = (detect >> 24) & 0xFF
        burst = values[BURST]
        self.close_frames = burst & 0xFFF
        self.min_pulses = (burst >> 12) & 0x1F
        match = values[MATCH]
        self.tol_time = match & 0xFF
        self.tol_pri = (match >> 8) & 0xFF
        self.tol_width = (match >> 16) & 0xF
        self.tol_amp = (match >> 20) & 0xF
        self.stale_age = (match >> 24) & 0xFF
        confirm = values[CONFIRM]
        self.epoch_frames = confirm & 0xFFFF
        self.min_hops = (confirm >> 16) & 0x3F
        channel = values[CHANNEL]
        self.channel_low = channel & 0x3FF
        self.channel_high = (channel >> 16) & 0x3FF
        # Release 1.0 has no register at CHANNEL_2 and ignores writes to it.
        channel_2 = values[CHANNEL_2] if self.second_channel else CHANNEL_2_RESET
        self.channel_2_low = channel_2 & 0x3FF
        self.channel_2_high = (channel_2 >> 16) & 0x3FF
        self.confirm_threshold = values[CONFIRM_THRESHOLD] & 0x1FFFF

    @property
    def training(self):
        return max(1, self.train_frames)

    @property
    def epoch_length(self):
        return max(1, self.epoch_frames)


def encode_settings(threshold=0xA0, alpha=4, max_pulse_width=15, train_frames=16, holdoff_frames=2,
                    close_frames=400, min_pulses=3, tol_time=8, tol_pri=4, tol_width=2, tol_amp=4,
                    stale_age=16, epoch_frames=704, min_hops=3, channel_low=0, channel_high=1023,
                    confirm_threshold=20, channel_2_low=None, channel_2_high=None):
    values = {
        DETECT: threshold | alpha << 8 | max_pulse_width << 12 | train_frames << 16 | holdoff_frames << 24,
        BURST: close_frames | min_pulses << 12,
        MATCH: tol_time | tol_pri << 8 | tol_width << 16 | tol_amp << 20 | stale_age << 24,
        CONFIRM: epoch_frames | min_hops << 16,
        CHANNEL: channel_low | channel_high << 16,
        CONFIRM_THRESHOLD: confirm_threshold,
    }
    # CHANNEL_2 is written only when asked for, so release 1.0's configurations stay as they were.
    if channel_2_low is not None or channel_2_high is not None:
        low = CHANNEL_2_RESET & 0x3FF if channel_2_low is None else channel_2_low
        high = CHANNEL_2_RESET >> 16 if channel_2_high is None else channel_2_high
        values[CHANNEL_2] = low | high << 16
    return values


# Memory contents


class Tables:
    """Coefficient and twiddle memories as loaded through the register port."""

    def __init__(self, coefficient_words, twiddle_words):
        if len(coefficient_words) != 1024 or len(twiddle_words) != 512:
            raise ValueError("tables need 1,024 coefficient words and 512 twiddle words")
        self.coefficient_words = list(coefficient_words)
        self.twiddle_words = list(twiddle_words)
        stored = []
        for memory in range(4):
            for word in range(256):
                value = coefficient_words[256 * memory + word]
                stored.extend(signed(value >> (16 * j), 16) for j in range(4))
        self.h = stored
        self.g = stored + stored[::-1]
        self.quarter_2048 = self._factors(twiddle_words[:256])
        self.circle_512 = self._factors(twiddle_words[256:])
        self.factors = {2048: [self._w2048(e) for e in range(1536)],
                        512: self.circle_512[:384]}
        for size in (128, 32, 8):
            self.factors[size] = [(cos_factor(size, e), sin_factor(size, e)) for e in range(size)]

    @staticmethod
    def _factors(words):
        factors = []
        for word in words:
            for half in range(2):
                factors.append((signed(word >> (32 * half), 16), signed(word >> (32 * half + 16), 16)))
        return factors

    def _w2048(self, exponent):
        quarter, rest = divmod(exponent, 512)
        c, s = self.quarter_2048[rest]
        # (-j)^q (C - jS), written as C' - jS'
        for _ in range(quarter):
            c, s = -s, c
        return c, s

    @classmethod
    def from_coefficients(cls, h):
        if len(h) != 4096:
            raise ValueError("the prototype needs 4,096 stored coefficients")
        words = []
        for index in range(1024):
            value = 0
            for j in range(4):
                value |= (h[4 * index + j] & 0xFFFF) << (16 * j)
            words.append(value)
        return cls(words, standard_twiddle_words())


def standard_twiddle_words():
    from twiddles import memory_words
    return memory_words(2048) + memory_words(512)


# Channelizer


def filter_frame(g, frames):
    """y for one frame from the four input frames, oldest first."""
    x0, x1, x2, x3 = frames
    g0, g1, g2, g3 = g[0:2048], g[2048:4096], g[4096:6144], g[6144:8192]
    y = [0] * FRAME
    for p in range(FRAME):
        acc = g0[p] * x0[p] + g1[p] * x1[p] + g2[p] * x2[p] + g3[p] * x3[p]
        value = (acc + 8192) >> 14
        y[p] = -16384 if value < -16384 else 16383 if value > 16383 else value
    return y


def fft(y, tables):
    """The pipeline's 2048-point FFT, stage by stage; position t holds X[bitrev11(t)]."""
    re = list(y)
    im = [0] * FRAME
    for stage in range(1, 12):
        length = 1 << (12 - stage)
        half = length >> 1
        for block in range(0, FRAME, length):
            for i in range(block, block + half):
                j = i + half
                ar, ai, br, bi = re[i], im[i], re[j], im[j]
                re[i] = ar + br
                im[i] = ai + bi
                re[j] = ar - br
                im[j] = ai - bi
        limit = 1 << (14 + stage)
        if min(re) < -limit or max(re) >= limit or min(im) < -limit or max(im) >= limit:
            raise ArithmeticError(f"FFT stage {stage} leaves {15 + stage} bits")
        if stage % 2 == 1 and stage < 11:
            for block in range(0, FRAME, length):
                for i in range(block + half + half // 2, block + length):
                    re[i], im[i] = im[i], -re[i]
        elif stage % 2 == 0:
            size = 2 * length
            quarter = size // 4
            factors = tables.factors[size]
            width = 15 + stage
            low = -(1 << (width - 1))
            high = (1 << (width - 1)) - 1
            for block in range(0, FRAME, size):
                for r, k in ((1, 2), (2, 1), (3, 3)):
                    base = block + quarter * r
                    for u in range(1, quarter):
                        c, s = factors[u * k]
                        index = base + u
                        ar, ai = re[index], im[index]
                        vr = (ar * c + ai * s + 8192) >> 14
                        vi = (ai * c - ar * s + 8192) >> 14
                        re[index] = low if vr < low else high if vr > high else vr
                        im[index] = low if vi < low else high if vi > high else vi
    return re, im


def bins_of(re, im):
    """Bins in output-position order: (m, bin, re, im)."""
    return [(m, BIN_OF_POSITION[m], re[2 * m], im[2 * m]) for m in range(BINS)]


# Per-bin state


STATE_FIELDS = (
    ("floor", 0, 36), ("in_pulse", 36, 1), ("width", 37, 4), ("open", 41, 1), ("start", 42, 14),
    ("last", 56, 14), ("pri", 70, 12), ("count", 82, 5), ("max_width", 87, 4), ("amp", 91, 5),
    ("power", 96, 32),
)

# Releases 1.0 to dfs_metal: a 24-bit power and an integer floor, bits 127:108 at 0
STATE_FIELDS_1_0 = (
    ("floor", 0, 24), ("in_pulse", 24, 1), ("width", 25, 4), ("open", 29, 1), ("start", 30, 14),
    ("last", 44, 14), ("pri", 58, 12), ("count", 70, 5), ("max_width", 75, 4), ("amp", 79, 5),
    ("power", 84, 24),
)

REPORT_FIELDS = (
    ("bin", 0, 10), ("start", 10, 14), ("last", 24, 14), ("pri", 38, 12), ("count", 50, 5),
    ("width", 55, 4), ("amp", 59, 5),
)


def pack(fields, layout):
    word = 0
    for name, low, width in layout:
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def unpack(word, layout):
    return {name: (word >> low) & ((1 << width) - 1) for name, low, width in layout}


class BinState:
    __slots__ = tuple(name for name, _, _ in STATE_FIELDS)

    def __init__(self):
        for name in self.__slots__:
            setattr(self, name, 0)

    def word(self, layout=STATE_FIELDS):
        return pack({name: getattr(self, name) for name in self.__slots__}, layout)


# Detector and burst correlator


class Detector:
    """Frame kinds, floors, pulse decision and the per-bin burst correlator."""

    def __init__(self, settings):
        self.settings = settings
        self.state = [BinState() for _ in range(BINS)]
        self.flags = []
        self.rank = None

    # Power and floor arithmetic

    def power(self, re, im):
        if self.settings.fine_floor:
            return min(POWER_MAX, (re * re + im * im) >> 8)
        return min(POWER_MAX_1_0, (re * re + im * im) >> 16)

    def seed(self, power):
        return 16 * power if self.settings.fine_floor else power

    def average(self, floor, power):
        alpha = self.settings.alpha
        if not self.settings.fine_floor:
            return floor + ((power - floor) >> alpha)
        if alpha == 0:
            return 16 * power
        return floor + ((16 * power - floor + (1 << (alpha - 1))) >> alpha)

    def above(self, power, floor):
        if self.settings.fine_floor:
            return 256 * power > floor * self.settings.threshold
        return 16 * power > floor * self.settings.threshold

    def frame_kind(self, frame):
        holdoff = self.settings.holdoff_frames
        blanked = frame < 3 or any(self.flags[max(0, frame - 3 - holdoff):frame + 1])
        if blanked:
            self.rank = None
            return "blanked", None
        self.rank = 0 if self.rank is None else self.rank + 1
        if self.rank == 0:
            return "seed", 0
        if self.rank < self.settings.training:
            return "training", self.rank
        return "detecting", self.rank

    def process(self, frame, kind, bins):
        """One frame of bins in output-position order; returns the closed bursts."""
        settings = self.settings
        now = frame & TIME_MASK
        closed = []
        for m, b, re, im in bins:
            state = self.state[b]
            pulse = False
            power = 0
            if kind != "blanked":
                power = self.power(re, im)
                state.power = power
                if kind == "seed":
                    state.floor = self.seed(power)
                elif kind == "training":
                    state.floor = self.average(state.floor, power)
                else:
                    pulse = self.above(power, state.floor)
            width_now = (min(15, state.width + 1) if state.in_pulse else 1) if pulse else 0
            if kind == "detecting" and (not pulse or width_now >= settings.max_pulse_width):
                state.floor = self.average(state.floor, power)
            if frame < 3:
                continue
            if pulse and not state.in_pulse:
                if not state.open:
                    state.open, state.start, state.last, state.count, state.pri = 1, now, now, 1, 0
                    state.max_width, state.amp = 1, amplitude_code(power)
                else:
                    interval = min(4095, (now - state.last) & TIME_MASK)
                    state.pri = interval if state.count == 1 else (3 * state.pri + interval) >> 2
                    state.last = now
                    state.count = min(31, state.count + 1)
            if pulse:
                state.max_width = max(state.max_width, width_now)
                state.amp = max(state.amp, amplitude_code(power))
            state.in_pulse, state.width = int(pulse), width_now
            if not pulse and state.open and ((now - state.last) & TIME_MASK) >= settings.close_frames:
                if state.count >= settings.min_pulses:
                    report = pack({"bin": b, "start": state.start, "last": state.last, "pri": state.pri,
                                   "count": state.count, "width": state.max_width, "amp": state.amp},
                                  REPORT_FIELDS)
                    closed.append((m, report))
                state.open = state.start = state.last = state.count = state.pri = 0
                state.max_width = state.amp = 0
        return closed


# Back end: burst log, track matcher, window confirmer


def count_cycle(count, rise, falls, threshold, holds_at_zero):
    """One cycle of a confirmer count: a hop's rise (0 or 1) and the clear's falls (0 to 4).

    The rise is compared with the threshold before the falls, so `reached` looks at the rise
    alone. The count then moves by the rise up and the falls down. In dfs_metal it becomes
    max(0, count + rise - falls); the earlier builds keep the 17 bits, so a fall below 0 wraps
    to 0x1FFFF. Returns (count, reached).
    """
    if rise not in (0, 1) or not 0 <= falls <= 4:
        raise ValueError(f"a cycle holds one rise at most and four falls at most, not {rise} and {falls}")
    reached = rise == 1 and (count + 1) & COUNT_MASK == threshold
    count += rise - falls
    count = max(0, count) if holds_at_zero else count & COUNT_MASK
    return count, reached


class Timing:
    """The cycles that the specification leaves to the implementation.

    take_latency: cycles from the log's decision on an entry to the earliest take of it.
    hop_latency: cycles from a take to the confirmer's access for its hop.
    take_first: a take in the cycle of the decision makes room (the specification says
    it does not; the cases are checked both ways all the same).
    """

    def __init__(self, take_latency=3, hop_latency=6, take_first=False):
        self.take_latency = take_latency
        self.hop_latency = hop_latency
        self.take_first = take_first

    def __repr__(self):
        return f"Timing({self.take_latency}, {self.hop_latency}, {self.take_first})"


TIMING_VARIANTS = [Timing(take, hop, first) for take in (2, 3, 4, 5) for hop in (5, 6, 8) for first in (False, True)]


class Slot:
    __slots__ = ("valid", "bin", "last", "pri", "width", "amp", "hops", "age")

    def __init__(self):
        self.valid = self.bin = self.last = self.pri = self.width = self.amp = self.hops = self.age = 0


class BackEnd:
    """Log, matcher and confirmer driven by report times; one timing variant."""

    def __init__(self, settings, timing):
        self.settings = settings
        self.timing = timing
        self.slots = [Slot() for _ in range(SLOTS)]
        self.history = [0] * BINS
        self.count = 0
        self.count_2 = 0
        self.confirmed = False
        self.confirmed_2 = False
        self.epoch = 0
        self.age_frame = 0
        self.epoch_frame = 0
        self.counters = {"overflows": 0, "taken": 0, "hops": 0, "dropped": 0, "confirmations": 0}
        self.writes = []
        self.takes = []
        self.hops = []
        self.confirm_cycles = []
        self.cleared_set_bits = 0
        self.ticks = []
        self.epoch_changes = []
        self.logged = []

    # Frame-start events up to a cycle

    def _advance(self, cycle):
        while (self.age_frame + 1) * FRAME <= cycle:
            self.age_frame += 1
            if self.age_frame % 64 == 0:
                self.ticks.append(self.age_frame * FRAME)
                for slot in self.slots:
                    if slot.valid:
                        slot.age = min(255, slot.age + 1)
        while (self.epoch_frame + 1) * FRAME <= cycle:
            self.epoch_frame += 1
            epoch = (self.epoch_frame // self.settings.epoch_length) % 64
            if epoch != self.epoch:
                self.epoch = epoch
                self.epoch_changes.append(self.epoch_frame * FRAME)
                self._clear_ahead()

    def _clear_ahead(self):
        # The clear of the next epoch's column runs in free cycles during this epoch.
        # Hops set only the current column, so doing it at the change gives the same bits.
        # Each word address is one cycle with a fall from each of the four banks at most.
        settings = self.settings
        bit = 1 << ((self.epoch + 1) % 64)
        for address in range(BINS // 4):
            falls = falls_2 = 0
            for b in range(4 * address, 4 * address + 4):
                if self.history[b] & bit:
                    self.history[b] &= ~bit
                    self.cleared_set_bits += 1
                    falls += settings.channel_low <= b <= settings.channel_high
                    falls_2 += settings.channel_2_low <= b <= settings.channel_2_high
            if falls or falls_2:
                self._count_cycle(0, falls, 0, falls_2)

    def _count_cycle(self, rise, falls, rise_2, falls_2):
        """Both counts through one cycle; True when either reaches the threshold."""
        settings = self.settings
        self.count, reached = count_cycle(self.count, rise, falls, settings.confirm_threshold,
                                          settings.count_holds_at_zero)
        self.count_2, reached_2 = count_cycle(self.count_2, rise_2, falls_2, settings.confirm_threshold,
                                              settings.count_holds_at_zero)
        self.confirmed |= reached
        self.confirmed_2 |= reached_2
        return reached or reached_2

    # Matcher

    def _match(self, cycle, entry):
        settings = self.settings
        burst = unpack(entry, REPORT_FIELDS)
        best = None
        free = None
        for index, slot in enumerate(self.slots):
            stale = slot.age >= settings.stale_age
            if not slot.valid or stale:
                if free is None:
                    free = index
                continue
            dt = (burst["start"] - slot.last) & TIME_MASK
            time_error = abs(dt - slot.pri)
            pri_error = abs(burst["pri"] - slot.pri)
            if (time_error <= settings.tol_time and pri_error <= settings.tol_pri
                    and abs(burst["width"] - slot.width) <= settings.tol_width
                    and abs(burst["amp"] - slot.amp) <= settings.tol_amp):
                score = time_error + pri_error
                if best is None or score < best[0]:
                    best = (score, index)
        if best is not None:
            slot = self.slots[best[1]]
            slot.hops = min(63, slot.hops + 1)
        elif free is not None:
            slot = self.slots[free]
            slot.valid = 1
            slot.hops = 1
        else:
            self.counters["dropped"] += 1
            return None
        slot.bin, slot.last, slot.pri = burst["bin"], burst["last"], burst["pri"]
        slot.width, slot.amp, slot.age = burst["width"], burst["amp"], 0
        if slot.hops >= settings.min_hops:
            return burst["bin"]
        return None

    # Confirmer

    def _hop(self, cycle, b):
        self._advance(cycle)
        self.counters["hops"] += 1
        self.hops.append((cycle, b, self.epoch))
        bit = 1 << self.epoch
        if self.history[b] & bit:
            return
        self.history[b] |= bit
        settings = self.settings
        rise = int(settings.channel_low <= b <= settings.channel_high)
        rise_2 = int(settings.channel_2_low <= b <= settings.channel_2_high)

        # Both counts reaching the threshold on one hop make one event.
        if self._count_cycle(rise, 0, rise_2, 0):
            self.counters["confirmations"] += 1
            self.confirm_cycles.append(cycle)

    def run(self, reports, end_cycle):
        """reports: (port cycle, entry) in time order. Processes everything up to end_cycle."""
        timing = self.timing
        queue = []
        head = 0
        last_take = None
        pending_hops = []

        def next_take():
            if head >= len(queue):
                return None
            earliest = queue[head][0] + timing.take_latency
            return earliest if last_take is None else max(earliest, last_take + 5)

        def take_until(limit, inclusive):
            nonlocal head, last_take
            while True:
                cycle = next_take()
                if cycle is None or cycle > limit or (cycle == limit and not inclusive):
                    return
                self._flush_hops(pending_hops, cycle)
                self._advance(cycle)
                write_cycle, entry = queue[head]
                head += 1
                last_take = cycle
                self.counters["taken"] += 1
                self.takes.append(cycle)
                hop_bin = self._match(cycle, entry)
                if hop_bin is not None:
                    pending_hops.append((cycle + timing.hop_latency, hop_bin))

        for port_cycle, entry in reports:
            write_cycle = port_cycle - LOG_DECISION_AHEAD
            take_until(write_cycle, timing.take_first)
            if len(queue) - head >= LOG_ENTRIES:
                self.counters["overflows"] += 1
                self.logged.append(False)
            else:
                queue.append((write_cycle, entry))
                self.writes.append(write_cycle)
                self.logged.append(True)
        take_until(end_cycle, True)
        self._flush_hops(pending_hops, end_cycle + 1)
        self._advance(end_cycle)
        self.queue = queue
        self.head = head
        return self

    def _flush_hops(self, pending, before):
        while pending and pending[0][0] < before:
            cycle, b = pending.pop(0)
            self._hop(cycle, b)

    # Views

    def log_pointers(self):
        wp = len(self.writes) & 0x7FF
        rp = len(self.takes) & 0x7FF
        return wp | rp << 16

    def busy_cycles(self, cycle):
        """Cycles before `cycle` in which the log held an unread entry."""
        total = 0
        # Unread entries change at writes (+1, from the next cycle) and takes (-1, from the next cycle).
        events = [(w + 1, 1) for w in self.writes] + [(t + 1, -1) for t in self.takes]
        events.sort()
        level = 0
        since = None
        for time, step in events:
            if time >= cycle:
                break
            if level == 0 and step > 0:
                since = time
            level += step
            if level == 0 and since is not None:
                total += time - since
                since = None
        if level > 0 and since is not None:
            total += cycle - since
        return total

    def taken_by(self, cycle):
        return sum(1 for t in self.takes if t < cycle)

    def nonempty_intervals(self):
        events = [(w + 1, 1) for w in self.writes] + [(t + 1, -1) for t in self.takes]
        events.sort(key=lambda item: (item[0], -item[1]))
        intervals = []
        level = 0
        since = None
        for time, step in events:
            if level == 0 and step > 0:
                since = time
            level += step
            if level == 0:
                intervals.append((since, time))
        if level > 0:
            intervals.append((since, None))
        return intervals


# Input words


def word(value, valid=True, user=False):
    return (1 << 17 if valid else 0) | (1 << 16 if user else 0) | (value & 0xFFFF)


def decode_word(value):
    valid = (value >> 17) & 1
    user = (value >> 16) & 1
    sample = signed(value, 12) if valid else 0
    return sample, bool(not valid or user), not valid


# Whole block


class Result:
    pass


class Model:
    """Runs the block from the start beat: samples, then the cyclic replay of the last frame."""

    def __init__(self, settings, tables):
        self.settings = settings
        self.tables = tables

    def run(self, words, replay_frames=0, keep_bins=False, timings=None):
        settings = self.settings
        if len(words) % FRAME:
            raise ValueError("the sample stream must be whole frames")
        frames = len(words) // FRAME
        tail = words[-FRAME:]
        stream_frames = frames + replay_frames
        detector = Detector(settings)
        samples = []
        gaps = 0
        result = Result()
        result.frames = frames
        result.sample_cycles = len(words)
        result.kinds = []
        result.y = {}
        result.bins = {}
        result.reports = []
        result.replay_reports = []
        result.state_words = []
        for frame in range(stream_frames):
            chunk = words[frame * FRAME:(frame + 1) * FRAME] if frame < frames else tail
            decoded = [decode_word(value) for value in chunk]
            samples.append([sample for sample, _, _ in decoded])
            detector.flags.append(any(flag for _, flag, _ in decoded))
            if frame < frames:
                gaps += sum(1 for _, _, gap in decoded if gap)
            kind, rank = detector.frame_kind(frame)
            result.kinds.append(kind)
            bins = None
            if frame >= 3 and (kind != "blanked" or keep_bins):
                y = filter_frame(self.tables.g, samples[frame - 3:frame + 1])
                re, im = fft(y, self.tables)
                bins = bins_of(re, im)
                if keep_bins:
                    result.y[frame] = y
                    result.bins[frame] = bins
            if frame >= 4:
                samples[frame - 4] = None
            closed = detector.process(frame, kind, bins or [(m, BIN_OF_POSITION[m], 0, 0) for m in range(BINS)])
            for m, report in closed:
                port = FRAME * frame + FRAME - 1 + REPORT_DELAY + 2 * m
                item = (frame, m, report, port)
                if frame < frames:
                    result.reports.append(item)
                else:
                    result.replay_reports.append(item)
            result.state_words.append([state.word(settings.state_fields) for state in detector.state])
        result.gap_count = gaps
        result.detector = detector
        result.backends = []
        ordered = sorted((port, report) for _, _, report, port in result.reports)
        end = stream_frames * FRAME + 4 * FRAME
        for timing in timings or [Timing()]:
            result.backends.append(BackEnd(settings, timing).run(ordered, end))
        return result


def registers(settings, result, backend):
    """Register values once the samples have played and all work in flight is done."""
    counters = backend.counters
    status = (1 if backend.confirmed else 0) | (8 if counters["overflows"] else 0)
    values = {
        ID: BUILD_ID[settings.build],
        CONTROL: 1,
        STATUS: status,
        **{address: settings.registers[address] for address in settings.addresses},
        SLOTS_REGISTER: SLOTS,
        GAP_COUNT: result.gap_count,
        LOG_POINTERS: backend.log_pointers(),
        LOG_OVERFLOWS: counters["overflows"],
        HOPS: counters["hops"],
        DROPPED_BURSTS: counters["dropped"],
        CONFIRM_COUNT: backend.count & COUNT_MASK,
        CONFIRMATIONS: counters["confirmations"],
    }
    if settings.second_channel:
        if backend.confirmed_2:
            values[STATUS] |= 16
        values[CONFIRM_COUNT_2] = backend.count_2 & COUNT_MASK
    return values


# Memory files


def read_mem(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            values.append(int(line.split()[0], 16))
    return values


def load_tables(coefficients_path, twiddles_path):
    return Tables(read_mem(coefficients_path), read_mem(twiddles_path))
