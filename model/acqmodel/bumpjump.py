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


def scores(words, chips, delay, doppler_word):
    """Scores of the twelve delays R - 4 to R + 7, lowest first."""
    words = np.asarray(words, dtype=np.int64)
    if words.size != WORDS:
        raise ValueError("a run takes the 1,024 words of one BOC window")
    wiped_re, wiped_im = wiped(words, doppler_word)
    samples = wiped_re.size
    start = (delay - EARLY + PREROLL) % PERIOD
    negative = replica_negative(chips, start, samples + PREROLL)
    result = np.zeros(DELAYS, dtype=np.int64)
    for index in range(DELAYS):
        sign = np.where(negative[PREROLL - index:PREROLL - index + samples], -1, 1)
        result[index] = abs(int(np.dot(sign, wiped_re))) + abs(int(np.dot(sign, wiped_im)))
    return result


def decide(score_list):
    """Main peak index, highest index and pass flag of one run's scores.

    The main peak is the highest of R to R + 3 and the highest is taken over all
    twelve, the lowest delay winning a tie in both. The run passes when no delay
    scores above the main peak.
    """
    score_list = [int(value) for value in score_list]
    main = EARLY + max(range(HOME), key=lambda k: (score_list[EARLY + k], -k))
    highest = max(range(DELAYS), key=lambda k: (score_list[k], -k))
    return main, highest, score_list[main] >= score_list[highest]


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
        delay = (delay + highest - EARLY - 1) % PERIOD
    raise ValueError("the test needs another window")
