"""CORDIC rotator, twiddle factors and carrier wipe-off."""

import numpy as np

ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5)
TWIDDLE_INPUT = 9949


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def sat16(value):
    return np.clip(np.asarray(value, dtype=np.int64), -32768, 32767)


def rotate(x, y, z):
    """Rotate (x, y) by z in 2^-20 turns; returns sat16 of the final (x, y)."""
    x = wrap(x, 18)
    y = wrap(y, 18)
    z = wrap(z, 20)

    # quarter-turn fold
    fold = ((z >> 19) & 1) != ((z >> 18) & 1)
    x = np.where(fold, wrap(-x, 18), x)
    y = np.where(fold, wrap(-y, 18), y)
    z = np.where(fold, wrap(z + (1 << 19), 20), z)

    for index, angle in enumerate(ANGLES):
        direction = np.where(z >= 0, 1, -1)
        x, y = wrap(x - direction * (y >> index), 18), wrap(y + direction * (x >> index), 18)
        z = wrap(z - direction * angle, 20)
    return sat16(x), sat16(y)


def twiddles():
    """W(e) for e = 0 to 1,023 as (re, im) arrays."""
    exponent = np.arange(1024, dtype=np.int64)
    fraction = exponent & 511
    cos, sin = rotate(np.full(1024, TWIDDLE_INPUT), np.zeros(1024, dtype=np.int64), -(fraction * 512))
    upper = exponent >= 512
    return np.where(upper, sin, cos), np.where(upper, -cos, sin)


TWIDDLE_RE, TWIDDLE_IM = twiddles()


def nco_phase(count, doppler):
    return (np.arange(count, dtype=np.int64) * (doppler & 0xFFFFFFFF)) & 0xFFFFFFFF


def wipeoff(i_values, q_values, doppler):
    """Points w(n) of a window wiped with the NCO word DOPPLER."""
    i_values = np.asarray(i_values, dtype=np.int64)
    q_values = np.asarray(q_values, dtype=np.int64)
    phase = nco_phase(i_values.size, doppler)
    return rotate(i_values * 64, q_values * 64, wrap(-(phase >> 12), 20))
