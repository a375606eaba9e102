"""Raw sample coding and ring word packing."""

import numpy as np

VALUES = np.array([1, 3, -1, -3], dtype=np.int64)


def decode(code):
    return VALUES[np.asarray(code) & 3]


def encode(value):
    value = np.asarray(value)
    sign = (value < 0).astype(np.int64)
    magnitude = (np.abs(value) == 3).astype(np.int64)
    if np.any((np.abs(value) != 1) & (np.abs(value) != 3)):
        raise ValueError("raw values are +-1 and +-3")
    return (sign << 1) | magnitude


def pack_words(i_codes, q_codes):
    """Pack 2-bit codes, oldest sample first, into 32-bit ring words."""
    i_codes = np.asarray(i_codes, dtype=np.int64).reshape(-1, 8)
    q_codes = np.asarray(q_codes, dtype=np.int64).reshape(-1, 8)
    nibbles = ((q_codes & 3) << 2) | (i_codes & 3)
    shifts = 4 * np.arange(8, dtype=np.int64)
    return (nibbles << shifts).sum(axis=1).astype(np.int64)


def unpack_words(words):
    """Return (I, Q) sample values, oldest first, from ring words."""
    words = np.asarray(words, dtype=np.int64)
    nibbles = (words[:, None] >> (4 * np.arange(8, dtype=np.int64))) & 0xF
    nibbles = nibbles.reshape(-1)
    return decode(nibbles & 3), decode(nibbles >> 2)


def ring_macro_address(word):
    """Macro index and address of ring word w."""
    return word & 1, word >> 1
