#!/usr/bin/env python3
"""Self-checks of the reference model."""

import cmath
import math
import random
import sys
from pathlib import Path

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
    state.power = (1 << 24) - 1
    state.open = 1
    check(state.word() == ((1 << 24) - 1) << 84 | 1 << 29, "power sits in bits 107:84 and open in bit 29")


# Detector and correlator


def detector_frames(settings, powers):
    """Feed power levels straight in: bin 10 gets powers[f], every other bin 100."""
    detector = dm.Detector(settings)
    reports = []
    for frame, level in enumerate(powers):
        detector.flags.append(False)
        kind, _ = detector.frame_kind(frame)
        bins = []
        for m in range(dm.BINS):
            b = dm.BIN_OF_POSITION[m]
            power = level if b == 10 else 100
            bins.append((m, b, math.isqrt(power << 16) + 1, 0))
        reports += [(frame, m, report) for m, report in detector.process(frame, kind, bins)]
    return detector, reports


def check_burst():
    settings = dm.Settings(dm.encode_settings(threshold=0x40, alpha=2, train_frames=2, holdoff_frames=1,
                                              close_frames=3, min_pulses=3))
    powers = [100] * 5 + [5000, 100, 5000, 5000, 100, 5000] + [100] * 5
    detector, reports = detector_frames(settings, powers)
    check(len(reports) == 1, f"one burst expected, {len(reports)} reported")
    if reports:
        frame, m, report = reports[0]
        fields = dm.unpack(report, dm.REPORT_FIELDS)
        expected = {"bin": 10, "start": 5, "last": 10, "pri": 2, "count": 3, "width": 2, "amp": 12}
        check(fields == expected, f"burst fields {fields}, expected {expected}")
        check(frame == 13 and m == dm.POSITION_OF_BIN[10], f"burst closes in frame {frame}")
    floor = dm.unpack(detector.state[10].word(), dm.STATE_FIELDS)["floor"]
    check(floor == 100, f"the floor of bin 10 must stay 100, got {floor}")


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
    check_blanking()
    check_matcher()
    check_confirmer()
    print(f"{passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
