#!/usr/bin/env python3
"""Floors and false pulses of the detector on noise alone, by noise level."""

import argparse
import math
import random
import sys
from multiprocessing import Pool
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dfs_model as dm  # noqa: E402

FRAME = dm.FRAME
LEVELS = (0.5, 1, 2, 3, 4, 5, 6, 8, 50)
FIRST_BIN = 64
LAST_BIN = 959


def noise_words(sigma, frames, seed):
    """Fresh Gaussian noise on every sample, rounded and clipped to 12 bits."""
    rng = random.Random(seed)
    words = []
    square_sum = 0
    for _ in range(frames * FRAME):
        value = max(-2048, min(2047, math.floor(rng.gauss(0.0, sigma) + 0.5)))
        square_sum += value * value
        words.append(dm.word(value & 0xFFFF))
    return words, math.sqrt(square_sum / len(words))


def measure(job):
    sigma, build, detecting, seed = job
    settings = dm.Settings(build=build)
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    tables = dm.load_tables(cases / "quiet" / "coefficients.mem", cases / "tables" / "twiddles.mem")
    first = 3 + settings.training
    words, rms = noise_words(sigma, first + detecting, seed)
    result = dm.Model(settings, tables).run(words)
    if result.kinds[first - 1] == "detecting" or result.kinds[first] != "detecting":
        raise RuntimeError(f"frame {first} is not the first detecting frame: {result.kinds[:first + 1]}")

    # Floors scale to powers: 16 P in revision 4, P before it
    scale = 16 if settings.fine_floor else 1
    layout = settings.state_fields
    bins = range(FIRST_BIN, LAST_BIN + 1)
    power_sum = floor_sum = zeros = edges = 0
    previous = [dm.unpack(result.state_words[first - 1][b], layout)["in_pulse"] for b in bins]
    for frame in range(first, first + detecting):
        row = result.state_words[frame]
        for index, b in enumerate(bins):
            fields = dm.unpack(row[b], layout)
            power_sum += fields["power"]
            floor_sum += fields["floor"]
            zeros += fields["floor"] == 0
            edges += fields["in_pulse"] and not previous[index]
            previous[index] = fields["in_pulse"]
    samples = len(bins) * detecting
    last = result.state_words[first + detecting - 1]
    return {
        "sigma": sigma, "build": build, "rms": rms, "samples": samples,
        "power": power_sum / samples, "floor": floor_sum / samples / scale, "zeros": zeros,
        "zero_bins": sum(dm.unpack(last[b], layout)["floor"] == 0 for b in bins),
        "edges": edges, "rate": edges / samples,
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frames", type=int, default=400, help="detecting frames per level (default 400)")
    parser.add_argument("--jobs", type=int, default=4, help="processes (default 4)")
    parser.add_argument("--levels", type=float, nargs="+", default=LEVELS, help="noise levels in LSB rms")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    if arguments.frames < 40:
        parser.error("at least 40 detecting frames are needed")

    # The release arithmetic gets the same noise as revision 4 at 4 LSB rms
    levels = list(arguments.levels)
    jobs = [(sigma, dm.REVISION_4, arguments.frames, arguments.seed + index) for index, sigma in enumerate(levels)]
    if 4 in levels:
        jobs.append((4, dm.DFS_METAL, arguments.frames, arguments.seed + levels.index(4)))
    with Pool(min(arguments.jobs, 4)) as workers:
        rows = workers.map(measure, jobs)

    bins = LAST_BIN - FIRST_BIN + 1
    print(f"bins {FIRST_BIN} to {LAST_BIN} ({bins}), {arguments.frames} detecting frames, reset settings, "
          f"quiet table, e^-10 = {math.exp(-10):.2e}")
    print(f"{'arithmetic':<11} {'s':>5} {'rms':>6} {'mean P':>10} {'P/8s^2':>7} {'mean F/16':>10} {'F/P':>6} "
          f"{'F=0':>7} {'bins F=0':>8} {'edges':>6} {'per bin-frame':>13} {'/e^-10':>7}")
    for row in rows:
        label = "revision 4" if row["build"] == dm.REVISION_4 else "release"
        ratio = row["power"] / (8 * row["sigma"] ** 2)
        follow = row["floor"] / row["power"] if row["power"] else float("nan")
        print(f"{label:<11} {row['sigma']:>5} {row['rms']:>6.3f} {row['power']:>10.2f} {ratio:>7.3f} "
              f"{row['floor']:>10.2f} {follow:>6.3f} {row['zeros']:>7} {row['zero_bins']:>8} {row['edges']:>6} "
              f"{row['rate']:>13.2e} {row['rate'] / math.exp(-10):>7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
