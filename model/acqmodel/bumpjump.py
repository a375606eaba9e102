"""Bump-jump test on the raw samples of a BOC window, in the RTL's integer arithmetic."""

import numpy as np

from .capture import unpack_words
from .decimator import BOC_COS, BOC_SIN

PERIOD = 8192
WORDS = 1024
DELAYS = 12
EARLY = 4
HOME = 4
PREROLL = DELAYS - 1
CODE_STEP = 1023
SHIFT = 7
WHOLE = 7
INNER = 6
OUTER = 1
GUARD = 4
SUBCARRIER_STEP = 5115


def wiped(words, doppler_word):
    """Raw samples of the window after the carrier wipe, as (re, im)."""
    i_raw, q_raw = unpack_words(words)
    step = (int(doppler_word) >> 3) & 0xFFFFFFFF
    angle = (np.arange(i_raw.size, dtype=np.int64) * step & 0xFFFFFFFF) >> 28
    cos, sin = BOC_COS[angle], BOC_SIN[angle]
    return i_raw * cos + q_raw * sin, q_raw * cos - i_raw * sin


def replica_negative(chips, start, count):
    """Replica signs of `count` generator steps from delay `start`, True for -1."""
    chips = np.asarray(chips, dtype=np.int64)
    steps = np.arange(count, dtype=np.int64)
    position = ((-start) % PERIOD + steps) * CODE_STEP
    chip = (position // PERIOD) % 1023
    subcarrier = ((-start * SUBCARRIER_STEP) % 16384 + steps * SUBCARRIER_STEP) % 16384
    return (chips[chip] == 1) ^ (subcarrier >= 8192)


def sums(words, chips, delay, doppler_word):
    """Complex sums of the twelve delays R - 4 to R + 7, lowest first, as (re, im) arrays."""
    words = np.asarray(words, dtype=np.int64)
    if words.size != WORDS:
        raise ValueError("a run takes the 1,024 words of one BOC window")
    wiped_re, wiped_im = wiped(words, doppler_word)
    samples = wiped_re.size
    start = (delay - EARLY + PREROLL) % PERIOD
    negative = replica_negative(chips, start, samples + PREROLL)
    sum_re = np.zeros(DELAYS, dtype=np.int64)
    sum_im = np.zeros(DELAYS, dtype=np.int64)
    for index in range(DELAYS):
        sign = np.where(negative[PREROLL - index:PREROLL - index + samples], -1, 1)
        sum_re[index] = int(np.dot(sign, wiped_re))
        sum_im[index] = int(np.dot(sign, wiped_im))
    return sum_re, sum_im


def centres(sum_re, sum_im):
    """Scores of the centres, as (half-sample index, score) in rising order.

    Centre 2k is delay R - 4 + k, scored from 7 S(k), and centre 2k + 1 lies half
    a sample later, scored from 6 (S(k) + S(k + 1)) - S(k - 1) - S(k + 2). S is
    each sum shifted right by seven bits, with S(2) standing in for S(-1) and S(9)
    for S(12), and a score is |re| + |im|.
    """
    short = [(int(re) >> SHIFT, int(im) >> SHIFT) for re, im in zip(sum_re, sum_im)]
    padded = [short[2]] + short + [short[DELAYS - 3]]
    result = []
    for half in range(2 * DELAYS - 1):
        k = (half >> 1) + 1
        if half % 2 == 0:
            z = [WHOLE * padded[k][part] for part in (0, 1)]
        else:
            z = [INNER * (padded[k][part] + padded[k + 1][part]) - OUTER * (padded[k - 1][part] + padded[k + 2][part])
                 for part in (0, 1)]
        result.append((half, abs(z[0]) + abs(z[1])))
    return result


def scores(words, chips, delay, doppler_word):
    """Centre scores of one run, as centres() gives them."""
    return centres(*sums(words, chips, delay, doppler_word))


def decide(centre_list):
    """Main peak delay index, highest delay index and pass flag of one run's centres.

    The main peak is the best centre of R to R + 3.5 and the highest the best
    centre outside them, the lowest centre winning a tie in both. A centre's
    delay index is its half-sample index halved and rounded down. The run passes
    when the main peak scores at least the highest plus a sixteenth of it.
    """
    home = [(score, -half, half) for half, score in centre_list if 2 * EARLY <= half < 2 * (EARLY + HOME)]
    outside = [(score, -half, half) for half, score in centre_list if not 2 * EARLY <= half < 2 * (EARLY + HOME)]
    main_score, _, main = max(home)
    best_score, _, highest = max(outside)
    return main >> 1, highest >> 1, main_score >= best_score + (best_score >> GUARD)


def lag_of(delay):
    return ((delay % PERIOD) + 2) % PERIOD >> 2


def test(windows, chips, lag, doppler_word):
    """Outcome of the test from lag L on successive windows of 1,024 ring words.

    Returns (passed, lag, runs), runs holding each run's start delay R, scores,
    main peak index and highest index.
    """
    delay = (lag << 2) % PERIOD
    runs = []
    for words in windows:
        score_list = scores(words, chips, delay, doppler_word)
        main, highest, passed = decide(score_list)
        runs.append({"delay": delay, "scores": score_list, "main": main, "highest": highest})
        if passed:
            return True, lag_of(delay + main - EARLY), runs
        if len(runs) == 2:
            return False, None, runs
        delay = (delay + highest - EARLY - (1 if highest < EARLY else 2)) % PERIOD
    raise ValueError("the test needs another window")
