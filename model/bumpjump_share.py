"""Share of genuine BOC satellites that the bump-jump test rejects, by Monte Carlo on the model."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from acqmodel import bumpjump, capture, codegen, decimator, signal  # noqa: E402

AMPLITUDES = (0.3, 0.15, 0.1, 0.07)
OFFSETS = (0, 1, 2, 3)


def window(chips, delay, amplitude, rng):
    """1,024 ring words of one BOC window: one path at `delay` raw samples, fresh noise of sigma 1 per part."""
    cn0 = 10 * np.log10(amplitude * amplitude * signal.RAW_RATE / 2)
    samples = signal.baseband(chips, 0.0, (-delay / 4) % codegen.POINTS, cn0, int(rng.integers(1 << 62)),
                              count=bumpjump.PERIOD, boc=True, carrier_phase=rng.uniform(0, 2 * np.pi))
    codes = [capture.encode(np.where(part >= 0, 1, -1) * np.where(np.abs(part) >= 1, 3, 1))
             for part in (samples.real, samples.imag)]
    return capture.pack_words(*codes)


def search_lag(words, chips):
    """Decimated lag of the highest correlation of the upper sideband with the sampled code."""
    i_values, q_values = decimator.boc(words, upper=True)
    code = 1 - 2 * codegen.sample(chips)
    correlation = np.fft.ifft(np.fft.fft(i_values + 1j * q_values) * np.conj(np.fft.fft(code)))
    return int(np.argmax(np.abs(correlation)))


def trial(rng, amplitude, offset=None):
    """One satellite: (offset of its delay from 4L, passed, lag right), or None when the search missed it."""
    chips = rng.integers(0, 2, codegen.CHIPS)
    if offset is None:
        delay = int(rng.integers(bumpjump.PERIOD))
        lag = search_lag(window(chips, delay, amplitude, rng), chips)
        offset = (delay - 4 * lag + bumpjump.PERIOD // 2) % bumpjump.PERIOD - bumpjump.PERIOD // 2
        if not -bumpjump.EARLY <= offset < bumpjump.DELAYS - bumpjump.EARLY:
            return None
    else:
        lag = int(rng.integers(codegen.POINTS))
        delay = (4 * lag + offset) % bumpjump.PERIOD
    windows = (window(chips, delay, amplitude, rng) for _ in range(2))
    passed, got, _ = bumpjump.test(windows, chips, lag, 0)
    return offset, passed, passed and got == bumpjump.lag_of(delay)


def share(count, total):
    return f"{100 * count / total:5.1f}%" if total else "    -"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    print("Random delays, L from the search: share of found satellites rejected, and passed with a wrong lag")
    print("amplitude  dB-Hz  found  rejected  wrong lag  offsets d - 4L of the found")
    for amplitude in AMPLITUDES:
        results = [trial(rng, amplitude) for _ in range(args.trials)]
        found = [result for result in results if result is not None]
        rejected = sum(not passed for _, passed, _ in found)
        wrong = sum(passed and not right for _, passed, right in found)
        offsets = np.bincount([offset + bumpjump.EARLY for offset, _, _ in found], minlength=bumpjump.DELAYS)
        spread = " ".join(f"{offset - bumpjump.EARLY}:{number}" for offset, number in enumerate(offsets) if number)
        cn0 = 10 * np.log10(amplitude * amplitude * signal.RAW_RATE / 2)
        print(f"{amplitude:9.2f}  {cn0:5.1f}  {len(found):5d}  {share(rejected, len(found))}  "
              f"{share(wrong, len(found)):>9}  {spread}")

    print()
    print(f"Delay at a given offset from 4L, {args.trials} satellites each: share rejected / passed with a wrong lag")
    print("amplitude  " + "  ".join(f"{'offset ' + str(offset):>15}" for offset in OFFSETS))
    for amplitude in AMPLITUDES:
        cells = []
        for offset in OFFSETS:
            results = [trial(rng, amplitude, offset) for _ in range(args.trials)]
            rejected = sum(not passed for _, passed, _ in results)
            wrong = sum(passed and not right for _, passed, right in results)
            cells.append(f"{share(rejected, len(results))} / {share(wrong, len(results))}")
        print(f"{amplitude:9.2f}  " + "  ".join(f"{cell:>15}" for cell in cells))


if __name__ == "__main__":
    main()
