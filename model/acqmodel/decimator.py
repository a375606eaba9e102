"""BPSK and BOC decimators."""

import numpy as np

from .capture import unpack_words

BOC_STEP = 1_340_866_560
BOC_COS = np.array([8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3, 0, 3, 6, 7], dtype=np.int64)
BOC_SIN = np.array([0, 3, 6, 7, 8, 7, 6, 3, 0, -3, -6, -7, -8, -7, -6, -3], dtype=np.int64)


def bpsk(words):
    """Decimated (I, Q) of a BPSK window, one sample a ring word."""
    i_raw, q_raw = unpack_words(words)
    return 4 * i_raw.reshape(-1, 8).sum(axis=1), 4 * q_raw.reshape(-1, 8).sum(axis=1)


def boc(words, upper=True):
    """Decimated (I, Q) of a BOC window, one sample per four raw samples."""
    i_raw, q_raw = unpack_words(words)
    step = BOC_STEP if upper else -BOC_STEP
    phase = (np.arange(i_raw.size, dtype=np.int64) * step) & 0xFFFFFFFF
    sector = phase >> 28
    cos, sin = BOC_COS[sector], BOC_SIN[sector]
    u_re = i_raw * cos + q_raw * sin
    u_im = q_raw * cos - i_raw * sin
    return u_re.reshape(-1, 4).sum(axis=1) >> 1, u_im.reshape(-1, 4).sum(axis=1) >> 1


def beats(i_values, q_values):
    """Pack decimated samples into 32-bit beats, sample 2m in the low half."""
    i_values = np.asarray(i_values, dtype=np.int64)
    q_values = np.asarray(q_values, dtype=np.int64)
    both = np.concatenate([i_values, q_values])
    if np.any(both < -128) or np.any(both > 127):
        raise ValueError("decimated samples are 8-bit signed")
    halves = ((q_values & 0xFF) << 8) | (i_values & 0xFF)
    return halves[0::2] | (halves[1::2] << 16)


def unbeat(beat_words):
    """Split 32-bit beats back into signed decimated (I, Q)."""
    beat_words = np.asarray(beat_words, dtype=np.int64)
    halves = np.stack([beat_words & 0xFFFF, beat_words >> 16], axis=1).reshape(-1)

    def signed8(value):
        return ((value & 0xFF) ^ 0x80) - 0x80

    return signed8(halves), signed8(halves >> 8)
