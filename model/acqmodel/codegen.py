"""SPS Gold codes and their 2,048-point sampling."""

import numpy as np

CHIPS = 1023
POINTS = 2048
G1_TAPS = (3, 10)
G2_TAPS = (2, 3, 6, 8, 9, 10)


def sps_chips(g2_start):
    """1,023 chips (0 for +1, 1 for -1) from a G2 start, bit 0 being stage 1."""
    g1 = [1] * 10
    g2 = [(g2_start >> bit) & 1 for bit in range(10)]
    chips = np.zeros(CHIPS, dtype=np.int64)
    for index in range(CHIPS):
        chips[index] = g1[9] ^ g2[9]
        g1_feedback = 0
        for tap in G1_TAPS:
            g1_feedback ^= g1[tap - 1]
        g2_feedback = 0
        for tap in G2_TAPS:
            g2_feedback ^= g2[tap - 1]
        g1 = [g1_feedback] + g1[:9]
        g2 = [g2_feedback] + g2[:9]
    return chips


def sample(chips):
    """Point n takes chip (n * 1023) >> 11."""
    chips = np.asarray(chips, dtype=np.int64)
    return chips[(np.arange(POINTS, dtype=np.int64) * CHIPS) >> 11]


def beats(points):
    """1,024 two-bit code beats, point 2m in bit 0."""
    points = np.asarray(points, dtype=np.int64)
    return points[0::2] | (points[1::2] << 1)


def unbeat(beat_values):
    beat_values = np.asarray(beat_values, dtype=np.int64)
    return np.stack([beat_values & 1, (beat_values >> 1) & 1], axis=1).reshape(-1)


def code_input(points):
    """Transform input: (8192, 0) for chip 0 and (-8192, 0) for chip 1."""
    points = np.asarray(points, dtype=np.int64)
    return 8192 - 16384 * points, np.zeros(POINTS, dtype=np.int64)
