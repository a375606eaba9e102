"""Doppler words: refinement and scaling between bands."""

L5_TO_S = 138823
S_TO_L5 = 30939
BPSK_RATE = 2_048_000


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def word_from_hz(hertz, rate=BPSK_RATE):
    return signed32(round(hertz / rate * (1 << 32)))


def hz_from_word(word, rate=BPSK_RATE):
    return signed32(word) * rate / (1 << 32)


def refine(best_word, step, best_mag, lower_mag=None, upper_mag=None):
    """Quarter step (step >>> 2) toward the larger neighbour when it is at least half the best.

    A missing neighbour (best bin at a sweep edge) is given as None. On equal
    neighbours we move toward the lower bin.
    """
    lower = -1 if lower_mag is None else lower_mag
    upper = -1 if upper_mag is None else upper_mag
    neighbour = max(lower, upper)
    if neighbour < 0 or 2 * neighbour < best_mag:
        return signed32(best_word)
    quarter = signed32(step) >> 2
    return signed32(best_word + quarter if upper > lower else best_word - quarter)


def scale(word, to_s):
    """Scaled Doppler word for the other band."""
    return signed32((signed32(word) * (L5_TO_S if to_s else S_TO_L5)) >> 16)
