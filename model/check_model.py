#!/usr/bin/env python3
"""Self-checks of the reference model."""

import cmath
import math
import random
import sys
from pathlib import Path
from types import SimpleNamespace

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dfs_model as dm  # noqa: E402
from twiddles import cos_factor, sin_factor  # noqa: E402

FRAME = dm.FRAME
failures = []
passed = 0


def check(condition, message):
    global passed
    if condition:
        passed += 1
    else:
        failures.append(message)
        print(f"FAIL {message}")


def unit_tables():
    return dm.Tables([0] * 1024, dm.standard_twiddle_words())


def spectrum(y, tables):
    re, im = dm.fft(y, tables)
    return {dm.bitrev(t, 11): complex(re[t], im[t]) for t in range(FRAME)}


def dft(y, k):
    return sum(value * cmath.exp(-2j * math.pi * k * n / FRAME) for n, value in enumerate(y))


# Twiddle tables


def check_twiddles(tables):
    exact = all(tables.factors[2048][e] == (cos_factor(2048, e), sin_factor(2048, e)) for e in range(1536))
    check(exact, "W_2048 from the quarter wave differs from the rounded factors")
    exact = all(tables.factors[512][e] == (cos_factor(512, e), sin_factor(512, e)) for e in range(384))
    check(exact, "W_512 from its memory differs from the rounded factors")


# FFT


def check_tone(tables, b):
    y = [int(round(16383 * math.cos(2 * math.pi * b * n / FRAME + 0.3))) for n in range(FRAME)]
    x = spectrum(y, tables)
    energy = {k: abs(value) ** 2 for k, value in x.items()}
    total = sum(energy.values())
    peak = energy[b] + energy[(FRAME - b) % FRAME]
    check(peak > 0.99999 * total, f"full-scale tone at bin {b} leaks {1 - peak / total:.2e} of its energy")
    check(abs(abs(x[b]) / (16383 * 1024) - 1) < 1e-4, f"bin {b} holds {abs(x[b]):.0f}, not 16383 x 1024")
    top = max(range(dm.BINS), key=lambda k: energy[k])
    check(top == b, f"full-scale tone at bin {b} peaks in bin {top}")


def check_parseval(tables, rng):
    y = [rng.randint(-16384, 16383) for _ in range(FRAME)]
    x = spectrum(y, tables)
    energy = sum(abs(value) ** 2 for value in x.values())
    expected = FRAME * sum(value * value for value in y)
    check(abs(energy / expected - 1) < 1e-4, f"Parseval: energy ratio {energy / expected:.6f}")
    worst = max(abs(x[k] - dft(y, k)) for k in (0, 1, 5, 511, 1023, 1024, 1500))
    check(worst < 100, f"FFT differs from the DFT by {worst:.1f}")


def check_exact_stages(tables):
    # An impulse at position 0 meets only W^0 and -j, so every output is exactly 1.
    y = [0] * FRAME
    y[0] = 1
    re, im = dm.fft(y, tables)
    check(all(r == 1 for r in re) and not any(im), "impulse at 0 must give 1 in every bin exactly")
    # DC: all energy in X[0] at position 0, nothing anywhere else.
    re, im = dm.fft([16383] * FRAME, tables)
    check(re[0] == 16383 * FRAME and im[0] == 0, "DC must give 16383 x 2048 at position 0")
    check(not any(re[1:]) and not any(im[1:]), "DC must leave every other position 0")


# Filter


def check_filter():
    h = [0] * 4096
    h[100] = 8192
    h[4095] = 16384
    g = dm.Tables.from_coefficients(h).g
    check(g[4096] == 16384 and g[8091] == 8192, "symmetric prototype: g[8191 - i] = h[i]")
    frames = [[0] * FRAME for _ in range(4)]
    frames[0][100] = 3
    frames[2][0] = -5
    y = dm.filter_frame(g, frames)
    check(y[100] == 2, f"(3 x 0.5 + 0.5) >>> 0 rounds half up to 2, got {y[100]}")
    check(y[0] == -5, f"the newest-but-one frame meets g[p + 4096], got {y[0]}")
    g = dm.Tables.from_coefficients([-32768] * 4096).g
    y = dm.filter_frame(g, [[-2048] * FRAME] * 4)
    check(y[0] == 16383, "16384 must saturate to 16383")
    y = dm.filter_frame(g, [[2047] * FRAME] * 4)
    check(y[0] == -16376, f"-8 x 2047 gives {y[0]}")


# Fields


def check_fields(rng):
    for _ in range(200):
        fields = {name: rng.getrandbits(width) for name, _, width in dm.REPORT_FIELDS}
        word = dm.pack(fields, dm.REPORT_FIELDS)
        if dm.unpack(word, dm.REPORT_FIELDS) != fields or word >> 64:
            check(False, f"report fields do not round-trip: {fields}")
            return
    check(dm.pack({"bin": 1023, "start": 0, "last": 0, "pri": 0, "count": 0, "width": 0, "amp": 0},
                  dm.REPORT_FIELDS) == 0x3FF, "bin sits in bits 9:0")
    check(dm.pack({"bin": 0, "start": 0, "last": 0, "pri": 0, "count": 0, "width": 0, "amp": 31},
                  dm.REPORT_FIELDS) == 31 << 59, "amp sits in bits 63:59")
    state = dm.BinState()
    state.power = dm.POWER_MAX
    state.open = 1
    state.floor = dm.FLOOR_MAX
    check(state.word() == dm.POWER_MAX << 96 | 1 << 41 | dm.FLOOR_MAX, "power sits in bits 127:96, open in bit 41 "
          "and floor in bits 35:0")
    state.floor = 0
    state.in_pulse = 1
    check(state.word() == dm.POWER_MAX << 96 | 1 << 41 | 1 << 36, "in_pulse sits in bit 36")
    for name, expected in (("start", 42), ("last", 56), ("pri", 70), ("count", 82), ("max_width", 87), ("amp", 91),
                           ("width", 37)):
        fields = {field: 0 for field, _, _ in dm.STATE_FIELDS}
        fields[name] = 1
        check(dm.pack(fields, dm.STATE_FIELDS) == 1 << expected, f"{name} starts at bit {expected}")
    state = dm.BinState()
    state.power = dm.POWER_MAX_1_0
    state.open = 1
    check(state.word(dm.STATE_FIELDS_1_0) == dm.POWER_MAX_1_0 << 84 | 1 << 29,
          "release 1.0 to dfs_metal: power sits in bits 107:84 and open in bit 29")
    state.power = dm.POWER_MAX_1_0 + 1
    try:
        state.word(dm.STATE_FIELDS_1_0)
        check(False, "a 25-bit power must not fit the 24-bit field")
    except ValueError:
        check(True, "")


# Detector and correlator


def bin_for_power(settings, power):
    """A bin (re, im) whose power is exactly `power`."""
    shift = 8 if settings.fine_floor else 16
    target = power << shift
    start = math.isqrt(target)
    for re in range(start, max(-1, start - 1000), -1):
        rest = target - re * re
        im = math.isqrt(rest)
        im += im * im < rest
        if (re * re + im * im) >> shift == power:
            return re, im
    raise ValueError(f"no bin has a power of exactly {power}")


def detector_frames(settings, powers, others=100, alone=False):
    """Feed power levels straight in: bin 10 gets powers[f], every other bin `others`.

    With `alone` only bin 10 is fed. Returns the detector, the closed bursts and bin
    10's floor after every frame.
    """
    detector = dm.Detector(settings)
    reports = []
    floors = []
    other = bin_for_power(settings, others)
    cache = {}
    for frame, level in enumerate(powers):
        detector.flags.append(False)
        kind, _ = detector.frame_kind(frame)
        bins = []
        for m in [dm.POSITION_OF_BIN[10]] if alone else range(dm.BINS):
            b = dm.BIN_OF_POSITION[m]
            if b == 10 and level not in cache:
                cache[level] = bin_for_power(settings, level)
            bins.append((m, b) + (cache[level] if b == 10 else other))
        reports += [(frame, m, report) for m, report in detector.process(frame, kind, bins)]
        floors.append(detector.state[10].floor)
    return detector, reports, floors


NAMES = {dm.RELEASE_1_0: "release 1.0", dm.DFS_MLO: "dfs_mlo", dm.DFS_METAL: "dfs_metal", dm.REVISION_4: "revision 4"}


def check_burst():
    for build, scale in ((dm.REVISION_4, 16), (dm.RELEASE_1_0, 1)):
        settings = dm.Settings(dm.encode_settings(threshold=0x40, alpha=2, train_frames=2, holdoff_frames=1,
                                                  close_frames=3, min_pulses=3), build=build)
        powers = [100] * 5 + [5000, 100, 5000, 5000, 100, 5000] + [100] * 5
        detector, reports, _ = detector_frames(settings, powers)
        check(len(reports) == 1, f"{NAMES[build]}: one burst expected, {len(reports)} reported")
        if reports:
            frame, m, report = reports[0]
            fields = dm.unpack(report, dm.REPORT_FIELDS)
            expected = {"bin": 10, "start": 5, "last": 10, "pri": 2, "count": 3, "width": 2, "amp": 12}
            check(fields == expected, f"{NAMES[build]}: burst fields {fields}, expected {expected}")
            check(frame == 13 and m == dm.POSITION_OF_BIN[10], f"{NAMES[build]}: burst closes in frame {frame}")
        floor = dm.unpack(detector.state[10].word(settings.state_fields), settings.state_fields)["floor"]
        check(floor == 100 * scale, f"{NAMES[build]}: the floor of bin 10 must stay {100 * scale}, got {floor}")


# Floor arithmetic


def floor_settings(build=dm.REVISION_4, **fields):
    values = dict(threshold=0xA0, alpha=4, max_pulse_width=15, train_frames=2, holdoff_frames=0)
    values.update(fields)
    return dm.Settings(dm.encode_settings(**values), build=build)


def bin_floors(settings, powers):
    """Bin 10's floor after every frame, fed on its own."""
    return detector_frames(settings, powers, alone=True)[2]


def check_steady_floor():
    """A floor settles within half a power step of a steady power, from either side."""
    # Seeded at 0 or at 200, then 100 for good: rounding stops 7 sixteenths below or 8 above
    for seed, settled in ((0, 1593), (200, 1608)):
        floors = bin_floors(floor_settings(), [0] * 3 + [seed] + [100] * 200)
        check(floors[-1] == floors[-60] == settled,
              f"seeded at {seed}, a steady power of 100 leaves the floor at {floors[-1]}, expected {settled}")
    # Release 1.0 truncates every step, so from below it stops 15 steps short
    floors = bin_floors(floor_settings(dm.RELEASE_1_0), [0] * 3 + [0] + [100] * 200)
    check(floors[-1] == 85, f"release 1.0: the floor stops at {floors[-1]}, expected 85")

    # Powers of 96 and 104 in turn: the floor settles on their mean
    powers = [0] * 3 + [100] + [96, 104] * 150
    for build, scale, low, high in ((dm.REVISION_4, 16, 99.5, 100.5), (dm.RELEASE_1_0, 1, 90, 96.5)):
        floors = bin_floors(floor_settings(build), powers)
        mean = sum(floors[-200:]) / 200 / scale
        check(low <= mean <= high, f"{NAMES[build]}: powers of 96 and 104 give a mean floor of {mean:.2f}, "
              f"expected {low} to {high}")

    # Exponential powers of mean 40 (noise in one bin): the mean floor is the mean power
    rng = random.Random(17)
    powers = [0] * 3 + [40] + [int(rng.expovariate(1 / 40.5)) for _ in range(3000)]
    mean_power = sum(powers[104:]) / len(powers[104:])
    for build, scale, low, high in ((dm.REVISION_4, 16, 0.995, 1.005), (dm.RELEASE_1_0, 1, 0.75, 0.85)):
        floors = bin_floors(floor_settings(build), powers)
        ratio = sum(floors[104:]) / len(floors[104:]) / scale / mean_power
        check(low <= ratio <= high, f"{NAMES[build]}: noise of mean power {mean_power:.1f} gives a mean floor "
              f"{ratio:.3f} of it, expected {low} to {high}")


def check_alpha_zero():
    """With alpha 0 the floor is 16 P of the last frame that was averaged."""
    powers = [0] * 3 + [50, 70, 30, 90, 2000, 40, 41]
    floors = bin_floors(floor_settings(alpha=0, threshold=0x40, train_frames=2), powers)
    expected = [0] * 3 + [800, 1120, 480, 1440, 1440, 640, 656]
    check(floors == expected, f"alpha 0: floors {floors}, expected {expected}")
    floors = bin_floors(floor_settings(alpha=0, threshold=0x40, max_pulse_width=1), powers)
    check(floors[-3] == 32000, f"alpha 0: a pulse of max_pulse_width sets the floor to {floors[-3]}, expected 32000")
    floors = bin_floors(floor_settings(dm.RELEASE_1_0, alpha=0, threshold=0x40), powers)
    check(floors == [0] * 3 + [50, 70, 30, 90, 90, 40, 41], f"release 1.0, alpha 0: floors {floors}")


def check_floor_bounds():
    """The floor stays in 0 to 16 (2^32 - 1) and between its old value and 16 P."""
    detector = dm.Detector(floor_settings())
    rng = random.Random(19)
    wrong = []
    for alpha in range(16):
        detector.settings = floor_settings(alpha=alpha)
        for _ in range(400):
            floor = rng.choice([0, 1, dm.FLOOR_MAX, dm.FLOOR_MAX - 1, rng.randrange(dm.FLOOR_MAX + 1)])
            power = rng.choice([0, 1, dm.POWER_MAX, rng.randrange(dm.POWER_MAX + 1), rng.randrange(1 << 12)])
            new = detector.average(floor, power)
            if not min(floor, 16 * power) <= new <= max(floor, 16 * power):
                wrong.append(f"alpha {alpha}: {floor} and P = {power} give {new}")
        # Fixed points of a steady full-scale power and of a power of 0
        half = (1 << alpha) >> 1
        top = dm.FLOOR_MAX - max(0, half - 1)
        if detector.average(top, dm.POWER_MAX) != top or (alpha and detector.average(top - 1, dm.POWER_MAX) == top - 1):
            wrong.append(f"alpha {alpha}: full-scale power settles elsewhere than {top}")
        if detector.average(half, 0) != half or detector.average(half + 1, 0) != half:
            wrong.append(f"alpha {alpha}: a power of 0 settles elsewhere than {half}")
    check(not wrong, "floor bounds: " + "; ".join(wrong[:4]))

    # Climb from 0 to full scale and back, frame by frame
    wrong = []
    for alpha in (1, 2, 4, 7):
        detector.settings = floor_settings(alpha=alpha)
        floor = 0
        for power in [dm.POWER_MAX] * (40 << alpha) + [0] * (40 << alpha):
            floor = detector.average(floor, power)
            if not 0 <= floor <= dm.FLOOR_MAX:
                wrong.append(f"alpha {alpha}: floor {floor}")
                break
        if floor != (1 << alpha) >> 1:
            wrong.append(f"alpha {alpha}: floor {floor} after the climb and fall")
    check(not wrong, "floor bounds, climb and fall: " + "; ".join(wrong[:4]))

    # Full-scale bins saturate P, and the floor and power fields take their largest values
    settings = floor_settings(alpha=4)
    detector = dm.Detector(settings)
    full = -(1 << 25)
    for frame in range(8):
        detector.flags.append(False)
        kind, _ = detector.frame_kind(frame)
        detector.process(frame, kind, [(m, dm.BIN_OF_POSITION[m], full, full) for m in range(dm.BINS)])
    try:
        fields = dm.unpack(detector.state[500].word(), dm.STATE_FIELDS)
    except ValueError as error:
        check(False, f"full-scale bins: {error}")
        return
    check(fields["power"] == dm.POWER_MAX and fields["floor"] == dm.FLOOR_MAX == (1 << 36) - 16
          and dm.amplitude_code(fields["power"]) == 31,
          f"full-scale bins: power {fields['power']:X}, floor {fields['floor']:X}")


def check_quiet_band():
    """Fresh noise of 1 LSB rms through the quiet table leaves no floor at 0 and no floor far from P."""
    import make_cases
    tables = dm.Tables(make_cases.coefficient_words(make_cases.prototype(make_cases.hamming)),
                       dm.standard_twiddle_words())
    rng = random.Random(23)
    words = [dm.word(max(-2048, min(2047, math.floor(rng.gauss(0.0, 1.0) + 0.5))) & 0xFFFF)
             for _ in range(27 * FRAME)]
    for build, scale in ((dm.REVISION_4, 16), (dm.RELEASE_1_0, 1)):
        settings = dm.Settings(build=build)
        result = dm.Model(settings, tables).run(words)
        detecting = [f for f, kind in enumerate(result.kinds) if kind == "detecting"]
        samples = [dm.unpack(result.state_words[f][b], settings.state_fields)
                   for f in detecting for b in range(64, 960)]
        zeros = sum(fields["floor"] == 0 for fields in samples)
        power = sum(fields["power"] for fields in samples) / len(samples)
        floor = sum(fields["floor"] for fields in samples) / len(samples) / scale
        if build == dm.REVISION_4:
            check(len(detecting) == 8 and zeros == 0 and 0.98 <= floor / power <= 1.02 and 6 <= power <= 9,
                  f"1 LSB rms: {zeros} floors at 0, mean floor {floor:.2f} against a mean power of {power:.2f}")
        else:
            check(zeros > 0.9 * len(samples), f"release 1.0 at 1 LSB rms: only {zeros} floors at 0")


def check_blanking():
    settings = dm.Settings(dm.encode_settings(train_frames=2, holdoff_frames=2))
    detector = dm.Detector(settings)
    detector.flags = [False] * 6 + [True] + [False] * 10
    kinds = [detector.frame_kind(f)[0][0] for f in range(17)]
    check("".join(kinds) == "bbbstdbbbbbbstddd", f"frame kinds {''.join(kinds)}")


# Matcher and confirmer


def burst(b, start, last, pri=0, width=1, amp=10, count=2):
    return dm.pack({"bin": b, "start": start, "last": last, "pri": pri, "count": count, "width": width,
                    "amp": amp}, dm.REPORT_FIELDS)


def check_matcher():
    settings = dm.Settings(dm.encode_settings(tol_time=2, tol_pri=1, min_hops=2, epoch_frames=8,
                                              confirm_threshold=2, channel_low=0, channel_high=500))
    entries = [burst(1, 10, 12, 2), burst(2, 10, 12, 2), burst(3, 14, 16, 2), burst(600, 14, 16, 3),
               burst(4, 18, 20, 2)]
    reports = [(5000 + 40 * i, entry) for i, entry in enumerate(entries)]
    backend = dm.BackEnd(settings, dm.Timing()).run(reports, 20000)
    slots = [(slot.valid, slot.bin, slot.hops) for slot in backend.slots[:3]]
    check(slots == [(1, 4, 3), (1, 600, 2), (0, 0, 0)],
          f"slots {slots}: bin 3 ties and takes slot 0, bin 600 takes slot 1, bin 4 the better score")
    check(backend.counters["hops"] == 3 and backend.count == 2 and backend.counters["confirmations"] == 1,
          f"hops {backend.counters['hops']}, count {backend.count}")
    settings = dm.Settings(dm.encode_settings(tol_time=0, min_hops=1))
    bursts = dm.SLOTS + 2
    reports = [(5000 + 10 * i, burst(i, 10 + 3 * i, 10 + 3 * i)) for i in range(bursts)]
    backend = dm.BackEnd(settings, dm.Timing()).run(reports, 20000)
    check(backend.counters["dropped"] == 2,
          f"{bursts} unrelated bursts in {dm.SLOTS} slots drop 2, got {backend.counters}")


def check_confirmer():
    settings = dm.Settings(dm.encode_settings(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1,
                                              channel_low=5, channel_high=9, confirm_threshold=3))
    entries = [(5000, burst(5, 0, 0)), (5010, burst(5, 0, 0)), (5020, burst(9, 0, 0)), (5030, burst(20, 0, 0)),
               (7000, burst(5, 1, 1))]
    backend = dm.BackEnd(settings, dm.Timing()).run(entries, 20000)
    check(backend.count == 3 and backend.counters["confirmations"] == 1,
          f"count {backend.count}: a set bit and a bin outside the channel do not count")
    check(backend.history[5] == 0b1100, "bin 5 holds epochs 2 and 3")
    backend = dm.BackEnd(settings, dm.Timing()).run(entries, 67 * FRAME)
    check(backend.count == 0 and backend.cleared_set_bits == 4, "the clear ahead empties the window after 64 epochs")


# Second channel (dfs_mlo)


def mlo_settings(**fields):
    values = dict(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1, confirm_threshold=100)
    values.update(fields)
    return dm.Settings(dm.encode_settings(**values), build=dm.DFS_MLO)


def hop_reports(frame, bins):
    """One hop per bin in the given frame, 10 cycles apart, all in that frame's epoch."""
    return [(frame * FRAME + 500 + 10 * index, burst(b, 0, 0)) for index, b in enumerate(bins)]


def hop_cycle(backend, b):
    return [cycle for cycle, hop_bin, _ in backend.hops if hop_bin == b]


def register_view(settings, backend):
    return dm.registers(settings, SimpleNamespace(gap_count=0), backend)


def check_disjoint_channels():
    settings = mlo_settings(channel_low=5, channel_high=9, channel_2_low=20, channel_2_high=30, confirm_threshold=5)
    bins = [4, 5, 7, 9, 10, 19, 20, 30, 31, 1023, 0]
    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 20000)
    check(backend.count == 3 and backend.count_2 == 2,
          f"disjoint ranges: counts {backend.count} and {backend.count_2}, expected 3 and 2")
    view = register_view(settings, backend)
    check(view[dm.CONFIRM_COUNT] == 3 and view[dm.CONFIRM_COUNT_2] == 2 and view[dm.CHANNEL_2] == 20 | 30 << 16,
          f"disjoint ranges: CONFIRM_COUNT {view[dm.CONFIRM_COUNT]}, CONFIRM_COUNT_2 {view[dm.CONFIRM_COUNT_2]}, "
          f"CHANNEL_2 {view[dm.CHANNEL_2]:08X}")
    check(not backend.counters["confirmations"] and view[dm.STATUS] & 0x11 == 0,
          "disjoint ranges: counts of 3 and 2 must not confirm at a threshold of 5")


def check_overlapping_channels():
    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=8, channel_2_high=20)
    entries = hop_reports(2, [3, 9, 10, 15, 16, 20, 25, 9]) + hop_reports(3, [9])
    backend = dm.BackEnd(settings, dm.Timing()).run(entries, 20000)
    check(backend.count == 4 and backend.count_2 == 6,
          f"overlapping ranges: counts {backend.count} and {backend.count_2}, expected 4 and 6")
    settings = mlo_settings(channel_low=100, channel_high=200, channel_2_low=100, channel_2_high=200,
                            confirm_threshold=3)
    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [99, 100, 150, 201, 200]), 20000)
    check(backend.count == backend.count_2 == 3 and backend.confirm_cycles == hop_cycle(backend, 200),
          f"equal ranges: counts {backend.count} and {backend.count_2}, events at {backend.confirm_cycles}")


def check_one_count_confirms():
    for bins, status, last in (([1, 2, 100, 3], 0x01, 3), ([100, 101, 1, 102], 0x10, 102)):
        settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=100, channel_2_high=200,
                                confirm_threshold=3)
        backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 20000)
        view = register_view(settings, backend)
        check(backend.counters["confirmations"] == 1 and backend.confirm_cycles == hop_cycle(backend, last),
              f"hops {bins}: events at {backend.confirm_cycles}, expected one at the hop for bin {last}")
        check(view[dm.STATUS] & 0x11 == status and view[dm.CONFIRMATIONS] == 1,
              f"hops {bins}: STATUS {view[dm.STATUS]:02X} and CONFIRMATIONS {view[dm.CONFIRMATIONS]}, "
              f"expected {status:02X} and 1")
    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=100, channel_2_high=200,
                            confirm_threshold=2)
    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [1, 100, 2, 101, 3, 102]), 20000)
    view = register_view(settings, backend)
    events = hop_cycle(backend, 2) + hop_cycle(backend, 101)
    check(backend.confirm_cycles == events and view[dm.STATUS] & 0x11 == 0x11,
          f"counts reaching the threshold apart: events at {backend.confirm_cycles}, STATUS {view[dm.STATUS]:02X}")


def check_both_counts_confirm():
    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=5, channel_2_high=20,
                            confirm_threshold=3)
    backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, [1, 2, 15, 16, 7, 8, 30]), 20000)
    view = register_view(settings, backend)
    check(backend.confirm_cycles == hop_cycle(backend, 7) and view[dm.CONFIRMATIONS] == 1,
          f"both counts at once: events at {backend.confirm_cycles}, expected one at the hop for bin 7")
    check(view[dm.STATUS] & 0x11 == 0x11 and backend.count == 4 and backend.count_2 == 4,
          f"both counts at once: STATUS {view[dm.STATUS]:02X}, counts {backend.count} and {backend.count_2}")


def check_second_clear():
    # Epoch 2's column is cleared during epoch 1 of the next round (frame 65), epoch 3's in frame 66.
    settings = mlo_settings(channel_low=0, channel_high=10, channel_2_low=5, channel_2_high=20)
    entries = hop_reports(2, [1, 7, 15, 30]) + hop_reports(3, [2, 8, 16])
    expected = ((65, 4, 4, 0), (66, 2, 2, 4), (68, 0, 0, 7))
    for frame, count, count_2, cleared in expected:
        backend = dm.BackEnd(settings, dm.Timing()).run(entries, frame * FRAME - 100)
        check((backend.count, backend.count_2, backend.cleared_set_bits) == (count, count_2, cleared),
              f"before frame {frame}: counts {backend.count} and {backend.count_2}, {backend.cleared_set_bits} "
              f"bits cleared, expected {count}, {count_2} and {cleared}")


def check_empty_second_channel():
    settings = mlo_settings(confirm_threshold=5)
    reset = (settings.channel_2_low, settings.channel_2_high, settings.registers[dm.CHANNEL_2])
    check(reset == (1023, 0, 0x3FF), f"CHANNEL_2 resets to {reset}, not low bin 1023 and high bin 0")
    bins = [0, 1023, 1, 1022, 512]
    for settings in (settings, mlo_settings(confirm_threshold=5, channel_2_low=1, channel_2_high=0)):
        backend = dm.BackEnd(settings, dm.Timing()).run(hop_reports(2, bins), 68 * FRAME)
        view = register_view(settings, backend)
        check(backend.counters["confirmations"] == 1 and view[dm.STATUS] & 0x11 == 0x01,
              f"empty second range: {backend.counters['confirmations']} events, STATUS {view[dm.STATUS]:02X}")
        check(backend.count_2 == 0 and view[dm.CONFIRM_COUNT_2] == 0 and backend.cleared_set_bits == 5,
              f"empty second range: second count {backend.count_2} with bins {bins}")


def tone_words(plan, frames):
    words = []
    for frame in range(frames):
        for n in range(FRAME):
            value = sum(300 * math.cos(2 * math.pi * b * n / FRAME) for b in plan.get(frame, ()))
            words.append(dm.word(int(round(value)) & 0xFFFF))
    return words


def backend_outputs(backend):
    slots = [(slot.valid, slot.bin, slot.last, slot.pri, slot.width, slot.amp, slot.hops, slot.age)
             for slot in backend.slots]
    return (backend.counters, backend.confirm_cycles, backend.hops, backend.takes, backend.writes, backend.logged,
            backend.history, backend.count, backend.cleared_set_bits, backend.epoch_changes, backend.ticks, slots)


def reads(view):
    """Register reads as software sees them, without ID and CHANNEL_2."""
    addresses = set(view) | {dm.CHANNEL_2, dm.CONFIRM_COUNT_2}
    return {address: view.get(address, 0) for address in addresses - {dm.ID, dm.CHANNEL_2}}


def check_release_behaviour():
    fields = dict(threshold=0x10, train_frames=1, holdoff_frames=0, close_frames=1, min_pulses=1, tol_time=255,
                  tol_pri=255, tol_width=15, tol_amp=15, stale_age=255, epoch_frames=2, min_hops=1,
                  channel_low=0, channel_high=400, confirm_threshold=8)
    release = dm.Settings(dm.encode_settings(**fields), build=dm.RELEASE_1_0)
    builds = {"dfs_mlo, CHANNEL_2 not written": dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO),
              "dfs_mlo, CHANNEL_2 written 0x000003FF": dm.Settings(
                  dm.encode_settings(channel_2_low=1023, channel_2_high=0, **fields), build=dm.DFS_MLO),
              "release 1.0, CHANNEL_2 written 0x03FF0000": dm.Settings(
                  dm.encode_settings(channel_2_low=0, channel_2_high=1023, **fields), build=dm.RELEASE_1_0)}
    idle = dm.BackEnd(release, dm.Timing())
    mlo = builds["dfs_mlo, CHANNEL_2 not written"]
    identities = [register_view(settings, idle)[dm.ID] for settings in (release, mlo)]
    check(identities == [0x0DF50001, 0x0DF50002],
          f"ID reads {identities[0]:08X} in release 1.0 and {identities[1]:08X} in dfs_mlo")

    # Whole block on tones that come and go
    tables = dm.Tables.from_coefficients([0] * 2048 + [16384] * 2048)
    plan = {3: [0, 5, 300], 4: [7, 1023], 6: [9, 301, 512], 8: [5, 6, 1022], 9: [1, 0]}
    words = tone_words(plan, 14)
    timings = dm.TIMING_VARIANTS[:4]
    reference = dm.Model(release, tables).run(words, timings=timings)
    check(reference.backends[0].counters["confirmations"] == 1 and len(reference.reports) == 13,
          f"the tone run gives {len(reference.reports)} reports and {reference.backends[0].counters}")
    for label, settings in builds.items():
        result = dm.Model(settings, tables).run(words, timings=timings)
        same = (result.reports == reference.reports and result.state_words == reference.state_words
                and result.kinds == reference.kinds and result.gap_count == reference.gap_count)
        channel_2 = 0x3FF if settings.second_channel else 0
        for backend, expected in zip(result.backends, reference.backends):
            view = dm.registers(settings, result, backend)
            same = same and backend_outputs(backend) == backend_outputs(expected)
            same = same and reads(view) == reads(dm.registers(release, reference, expected))
            same = same and view.get(dm.CHANNEL_2, 0) == channel_2
        check(same, f"{label}: the tone run differs from release 1.0")

    # Back end alone, through clears of set bits, over every timing
    rng = random.Random(11)
    entries = []
    for frame in range(2, 40, 3):
        bins = [0, 1023] + [rng.randrange(dm.BINS) for _ in range(60)]
        entries += hop_reports(frame, bins)
    fields.update(epoch_frames=1, tol_time=0, tol_pri=0, confirm_threshold=300)
    release = dm.Settings(dm.encode_settings(**fields), build=dm.RELEASE_1_0)
    builds = {"dfs_mlo, CHANNEL_2 not written": dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO),
              "revision 4, CHANNEL_2 not written": dm.Settings(dm.encode_settings(**fields), build=dm.REVISION_4),
              "release 1.0, CHANNEL_2 written 0x03FF0000": dm.Settings(
                  dm.encode_settings(channel_2_low=0, channel_2_high=1023, **fields), build=dm.RELEASE_1_0)}
    for label, settings in builds.items():
        same = True
        for timing in dm.TIMING_VARIANTS:
            expected = dm.BackEnd(release, timing).run(entries, 110 * FRAME)
            backend = dm.BackEnd(settings, timing).run(entries, 110 * FRAME)
            same = same and backend_outputs(backend) == backend_outputs(expected)
            same = same and reads(register_view(settings, backend)) == reads(register_view(release, expected))
        check(same and expected.cleared_set_bits > 500 and expected.counters["confirmations"] == 1,
              f"{label}: the back end differs from release 1.0 through the clears")


# Metal revision (dfs_metal): the counts hold at 0


def metal_settings(**fields):
    values = dict(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1, confirm_threshold=100)
    values.update(fields)
    return dm.Settings(dm.encode_settings(**values), build=dm.DFS_METAL)


def check_metal_identity():
    settings = metal_settings()
    view = register_view(settings, dm.BackEnd(settings, dm.Timing()))
    check(view[dm.ID] == 0x0DF50003, f"ID reads {view[dm.ID]:08X} in dfs_metal, expected 0DF50003")
    check(settings.second_channel and view[dm.CHANNEL_2] == dm.CHANNEL_2_RESET and view[dm.CONFIRM_COUNT_2] == 0,
          "dfs_metal keeps the second channel of dfs_mlo")
    check(settings.count_holds_at_zero and not mlo_settings().count_holds_at_zero
          and not dm.Settings(build=dm.RELEASE_1_0).count_holds_at_zero, "dfs_mlo and release 1.0 do not hold "
          "their counts at 0")


def check_revision_4_identity():
    settings = dm.Settings()
    view = register_view(settings, dm.BackEnd(settings, dm.Timing()))
    check(settings.build == dm.REVISION_4 and view[dm.ID] == 0x0DF50004,
          f"the default build is {settings.build} and reads ID {view[dm.ID]:08X}, expected revision 4 and 0DF50004")
    check(settings.second_channel and settings.count_holds_at_zero and settings.fine_floor
          and view[dm.CHANNEL_2] == dm.CHANNEL_2_RESET and settings.state_fields == dm.STATE_FIELDS,
          "revision 4 keeps dfs_metal's back end and has the sixteenth-step floors")
    older = [build for build in (dm.RELEASE_1_0, dm.DFS_MLO, dm.DFS_METAL) if dm.Settings(build=build).fine_floor]
    check(not older, f"{older} must keep the integer floor")


def check_count_cycle():
    """A fall of 1 to 4 at counts 0 to 3, with and without a rise, then counts of 4 and more."""
    wrong = []
    for count in range(4):
        for falls in range(1, 5):
            for rise in (0, 1):
                held = dm.count_cycle(count, rise, falls, 100, True)
                wrapped = dm.count_cycle(count, rise, falls, 100, False)
                if held != (max(0, count + rise - falls), False):
                    wrong.append(f"dfs_metal {count} + {rise} - {falls} gives {held}")
                if wrapped != ((count + rise - falls) & 0x1FFFF, False):
                    wrong.append(f"dfs_mlo {count} + {rise} - {falls} gives {wrapped}")
    check(not wrong, "counts 0 to 3: " + "; ".join(wrong[:4]))
    below = [(count, rise, falls) for count in range(4) for falls in range(1, 5) for rise in (0, 1)
             if count + rise < falls]
    check(len(below) == 16 and all(dm.count_cycle(c, r, f, 100, False)[0] >= 0x1FFFC for c, r, f in below),
          f"{len(below)} of the cycles at counts 0 to 3 go below 0, and dfs_mlo wraps them to 0x1FFFC up")

    # From 4 up no cycle goes below 0, and the hold changes nothing
    wrong = []
    for count in (4, 5, 7, 100, 0x10000, 0x1FFFE):
        for falls in range(5):
            for rise in (0, 1):
                held = dm.count_cycle(count, rise, falls, 100, True)
                if held != dm.count_cycle(count, rise, falls, 100, False) or held[0] != count + rise - falls:
                    wrong.append(f"{count} + {rise} - {falls} gives {held}")
    check(not wrong, "counts of 4 and more must move as before: " + "; ".join(wrong[:4]))

    # The threshold looks at the rise alone, before the falls
    check(dm.count_cycle(2, 1, 4, 3, True) == (0, True) and dm.count_cycle(0, 1, 2, 1, True) == (0, True)
          and dm.count_cycle(3, 0, 1, 3, True) == (2, False) and dm.count_cycle(4, 1, 1, 5, True) == (4, True),
          "a rise that meets the threshold reaches it whatever the falls of its cycle")
    try:
        dm.count_cycle(0, 0, 5, 100, True)
        check(False, "a cycle with five falls must be refused")
    except ValueError:
        check(True, "")


def check_both_counts_hold():
    """Both counts of a dfs_metal back end through one cycle each, with different rises and falls."""
    settings = metal_settings(channel_2_low=0, channel_2_high=1023)
    wrong = []
    for count in range(6):
        for falls in range(5):
            for rise in (0, 1):
                backend = dm.BackEnd(settings, dm.Timing())
                backend.count, backend.count_2 = count, 5 - count
                backend._count_cycle(rise, falls, 1 - rise, 4 - falls)
                expected = (max(0, count + rise - falls), max(0, 5 - count + 1 - rise - (4 - falls)))
                if (backend.count, backend.count_2) != expected:
                    wrong.append(f"counts {count} and {5 - count}: {backend.count} and {backend.count_2}, "
                                 f"expected {expected}")
    check(not wrong, "both counts hold at 0: " + "; ".join(wrong[:4]))


def check_clear_after_range_write():
    """A clear that finishes after CHANNEL_2 is written with run cleared, whichever words it has left.

    Bins 20 to 27 hop in frame 2 inside CHANNEL, and bins 100 to 102 in frame 3 inside CHANNEL_2. Frame
    65 clears epoch 2's column. Here every word of it is cleared after CHANNEL_2 becomes 20 to 27, which
    the model shows by changing the settings before that frame. Two words of four set bits each fall:
    the second count goes 3, 0, 0 in dfs_metal and 3, 0x1FFFF, 0x1FFFB in dfs_mlo. A hop for bin 24
    in frame 67 then raises it from there.
    """
    fields = dict(channel_low=20, channel_high=27, channel_2_low=100, channel_2_high=109)
    entries = hop_reports(2, list(range(20, 28))) + hop_reports(3, [100, 101, 102])
    expected = {dm.DFS_METAL: (0, 0, 1), dm.REVISION_4: (0, 0, 1), dm.DFS_MLO: (0, 0x1FFFB, 0x1FFFC)}
    for build, (count, count_2, after_hop) in expected.items():
        settings = dm.Settings(dm.encode_settings(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1,
                                                  confirm_threshold=100, **fields), build=build)
        backend = dm.BackEnd(settings, dm.Timing()).run(entries, 65 * FRAME - 100)
        before = (backend.count, backend.count_2)
        fields_2 = dict(fields, channel_2_low=20, channel_2_high=27)
        backend.settings = dm.Settings(dm.encode_settings(tol_time=0, tol_pri=0, min_hops=1, epoch_frames=1,
                                                          confirm_threshold=100, **fields_2), build=build)
        backend.run([], 66 * FRAME - 100)
        view = register_view(backend.settings, backend)
        check(before == (8, 3) and (view[dm.CONFIRM_COUNT], view[dm.CONFIRM_COUNT_2]) == (count, count_2),
              f"{build}: counts {before} before the clear and {view[dm.CONFIRM_COUNT]} and "
              f"{view[dm.CONFIRM_COUNT_2]:05X} after it, expected (8, 3), {count} and {count_2:05X}")
        backend.run(hop_reports(67, [24]), 68 * FRAME)
        view = register_view(backend.settings, backend)
        check(view[dm.CONFIRM_COUNT_2] == after_hop and view[dm.CONFIRM_COUNT] == 1,
              f"{build}: a hop after the clear gives counts {view[dm.CONFIRM_COUNT]} and "
              f"{view[dm.CONFIRM_COUNT_2]:05X}, expected 1 and {after_hop:05X}")


def check_metal_behaviour():
    """With ranges that stay as written no count goes below 0, so dfs_metal is dfs_mlo apart from ID."""
    rng = random.Random(13)
    entries = []
    for frame in range(2, 40, 3):
        bins = [0, 1023] + [rng.randrange(dm.BINS) for _ in range(60)]
        entries += hop_reports(frame, bins)
    fields = dict(threshold=0x10, train_frames=1, holdoff_frames=0, close_frames=1, min_pulses=1, tol_time=0,
                  tol_pri=0, tol_width=15, tol_amp=15, stale_age=255, epoch_frames=1, min_hops=1,
                  channel_low=0, channel_high=400, channel_2_low=300, channel_2_high=1023, confirm_threshold=300)
    mlo = dm.Settings(dm.encode_settings(**fields), build=dm.DFS_MLO)
    for build in (dm.DFS_METAL, dm.REVISION_4):
        metal = dm.Settings(dm.encode_settings(**fields), build=build)
        same = True
        for timing in dm.TIMING_VARIANTS:
            expected = dm.BackEnd(mlo, timing).run(entries, 110 * FRAME)
            backend = dm.BackEnd(metal, timing).run(entries, 110 * FRAME)
            same = same and backend_outputs(backend) == backend_outputs(expected)
            same = same and (backend.count_2, backend.confirmed, backend.confirmed_2) == (
                expected.count_2, expected.confirmed, expected.confirmed_2)
            view = register_view(metal, backend)
            same = same and reads(view) == reads(register_view(mlo, expected))
            same = same and view[dm.CHANNEL_2] == register_view(mlo, expected)[dm.CHANNEL_2]
        check(same and expected.cleared_set_bits > 500 and expected.counters["confirmations"] == 2,
              f"{build}: the back end differs from dfs_mlo through the clears")


def main():
    rng = random.Random(7)
    tables = unit_tables()
    check_twiddles(tables)
    for b in (1, 100, 341, 512, 1023):
        check_tone(tables, b)
    check_parseval(tables, rng)
    check_exact_stages(tables)
    check_filter()
    check_fields(rng)
    check_burst()
    check_steady_floor()
    check_alpha_zero()
    check_floor_bounds()
    check_quiet_band()
    check_blanking()
    check_matcher()
    check_confirmer()
    check_disjoint_channels()
    check_overlapping_channels()
    check_one_count_confirms()
    check_both_counts_confirm()
    check_second_clear()
    check_empty_second_channel()
    check_release_behaviour()
    check_metal_identity()
    check_revision_4_identity()
    check_count_cycle()
    check_both_counts_hold()
    check_clear_after_range_write()
    check_metal_behaviour()
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
