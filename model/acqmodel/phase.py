"""Code phase from window stamps and lags."""

RATE = 83_772_314
POINTS = 2048


def advance(elapsed, boc=False):
    """Code points passed in elapsed core cycles (stamps wrap at 2^32)."""
    rate = 2 * RATE if boc else RATE
    return ((elapsed & 0xFFFFFFFF) * rate) >> 32


def code_phase(stamp, lag, cycle, boc=False):
    """Code phase at core cycle `cycle` of a peak at `lag` in the window stamped `stamp`."""
    return (POINTS - lag + advance(cycle - stamp, boc)) % POINTS


def carry_lag(lag, home_stamp, other_stamp, boc=False):
    """Lag expected in the other band's window from the home band's lag."""
    return (lag - advance(other_stamp - home_stamp, boc)) % POINTS


def distance(lag, other):
    difference = (lag - other) % POINTS
    return min(difference, POINTS - difference)
