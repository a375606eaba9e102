"""Bump-jump test on delays that fall between raw samples: the share rejected or passed with a wrong lag."""

import argparse
import math
import multiprocessing
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acqmodel import bumpjump, codegen  # noqa: E402
import bumpjump_share  # noqa: E402

AMPLITUDES = (0.3, 0.15, 0.1, 0.07)
OFFSETS = (0, 1, 2, 3)
FRACTIONS = (0.0, 0.25, 0.5, 0.75, None)
SIDES = (-4.0, -3.5, -3.0, None, 6.0, 6.5, 7.0)


def outcome(windows, chips, lag, delay):
    """(rejected, wrong lag, not the nearest lag) of one test."""
    passed, got, _ = bumpjump.test(windows, chips, lag, 0)
    if not passed:
        return 1, 0, 0
    lags = {bumpjump.lag_of(math.floor(delay)), bumpjump.lag_of(math.ceil(delay))}
    nearest = int(math.floor((delay + 2) / 4)) % codegen.POINTS
    return 0, int(got not in lags), int(got != nearest)


def trial(job):
    """One satellite of a job (kind, amplitude, offset, fraction, seed) and its outcome."""
    kind, amplitude, offset, fraction, seed = job
    rng = np.random.default_rng(seed)
    chips = rng.integers(0, 2, codegen.CHIPS)
    if kind == "search":
        delay = float(rng.uniform(0, bumpjump.PERIOD))
        lag = bumpjump_share.search_lag(bumpjump_share.window(chips, delay, amplitude, rng), chips)
        found = (delay - 4 * lag + bumpjump.PERIOD / 2) % bumpjump.PERIOD - bumpjump.PERIOD / 2
        if not -bumpjump.EARLY <= found < bumpjump.DELAYS - bumpjump.EARLY - 1:
            return None
    else:
        lag = int(rng.integers(codegen.POINTS))
        part = float(rng.uniform(0, 1)) if fraction is None else fraction
        delay = (4 * lag + offset + part) % bumpjump.PERIOD
    if amplitude == 0:
        windows = [np.asarray(bumpjump_share.capture.pack_words(*[
            bumpjump_share.capture.encode(np.where(part >= 0, 1, -1) * np.where(np.abs(part) >= 1, 3, 1))
            for part in rng.normal(size=(2, bumpjump.PERIOD))])) for _ in range(2)]
    else:
        windows = [bumpjump_share.window(chips, delay, amplitude, rng) for _ in range(2)]
    return outcome(windows, chips, lag, delay)


def tally(results):
    results = [result for result in results if result is not None]
    total = len(results)
    counts = np.sum(results, axis=0) if total else np.zeros(3)
    return total, tuple(100 * counts / max(total, 1))


def cell(row):
    rejected, wrong, _ = row
    return f"{rejected:4.1f} {wrong:4.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--only", default="search,fraction,side,noise")
    parser.add_argument("--amplitudes", default=",".join(str(a) for a in AMPLITUDES))
    args = parser.parse_args()
    seeds = iter(np.random.SeedSequence(args.seed).generate_state(200000, dtype=np.uint64).tolist())
    parts = args.only.split(",")
    amplitudes = [float(a) for a in args.amplitudes.split(",")]
    with multiprocessing.Pool(args.processes) as pool:
        def run(kind, amplitude, offset, fraction):
            jobs = [(kind, amplitude, offset, fraction, next(seeds)) for _ in range(args.trials)]
            return tally(pool.map(trial, jobs, chunksize=8))

        print("Each cell: rejected% wrong-lag%. A lag is wrong when it is neither")
        print("the lag of the raw sample below the true delay nor of the one above.")
        if "search" in parts:
            print()
            print("Uniform delays, L from the search, found within R - 4 .. R + 6")
            for amplitude in amplitudes:
                total, rows = run("search", amplitude, None, None)
                print(f"{amplitude:5.2f}  found {total:4d}  {cell(rows)}   nearest lag missed {rows[2]:4.1f}")
        if "fraction" in parts:
            for amplitude in amplitudes:
                print()
                print(f"Amplitude {amplitude} of sigma, delay 4L + offset + fraction")
                print("offset  " + "  ".join(f"{('frac ' + str(f)) if f is not None else 'uniform':>10}" for f in FRACTIONS))
                for offset in OFFSETS:
                    cells = [cell(run("fixed", amplitude, offset, fraction)[1]) for fraction in FRACTIONS]
                    print(f"{offset:6d}  " + "  ".join(f"{c:>10}" for c in cells))
        if "side" in parts:
            print()
            print("Candidate on a side peak, delay 4L + offset (uniform: 4L - 4 .. 4L - 3 or 4L + 6 .. 4L + 7)")
            print("amplitude  " + "  ".join(f"{('off ' + str(o)) if o is not None else 'uniform':>10}" for o in SIDES))
            for amplitude in amplitudes:
                cells = []
                for offset in SIDES:
                    if offset is None:
                        low = run("fixed", amplitude, -4, None)
                        high = run("fixed", amplitude, 6, None)
                        rows = tuple((a + b) / 2 for a, b in zip(low[1], high[1]))
                    else:
                        rows = run("fixed", amplitude, int(math.floor(offset)), offset - math.floor(offset))[1]
                    cells.append(cell(rows))
                print(f"{amplitude:9.2f}  " + "  ".join(f"{c:>10}" for c in cells))
        if "noise" in parts:
            print()
            total, rows = run("fixed", 0.0, 0, None)
            print(f"Noise only, {total} candidates: passed {100 - rows[0]:4.1f}%")


if __name__ == "__main__":
    main()
