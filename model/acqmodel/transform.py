"""Constant-geometry transforms, code product and magnitude sum."""

import numpy as np

from .cordic import TWIDDLE_IM, TWIDDLE_RE, sat16

POINTS = 2048
HALF = 1024
STAGES = 11
SUM_LIMIT = (1 << 32) - 1
BUTTERFLY = np.arange(HALF, dtype=np.int64)


def halve(value, mask, stage):
    if (mask >> stage) & 1:
        value = value >> 1
    return sat16(value)


def forward_stage(re, im, mask, stage):
    a_re, a_im = re[:HALF], im[:HALF]
    b_re, b_im = re[HALF:], im[HALF:]
    exponent = ((BUTTERFLY >> stage) << stage) & (HALF - 1)
    w_re, w_im = TWIDDLE_RE[exponent], TWIDDLE_IM[exponent]
    d_re, d_im = a_re - b_re, a_im - b_im

    out_re = np.empty(POINTS, dtype=np.int64)
    out_im = np.empty(POINTS, dtype=np.int64)
    out_re[0::2] = halve(a_re + b_re, mask, stage)
    out_im[0::2] = halve(a_im + b_im, mask, stage)
    out_re[1::2] = halve((d_re * w_re - d_im * w_im) >> 14, mask, stage)
    out_im[1::2] = halve((d_re * w_im + d_im * w_re) >> 14, mask, stage)
    return out_re, out_im


def forward(re, im, mask, trace=None):
    """Forward transform, output in bit-reversed order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(STAGES):
        re, im = forward_stage(re, im, mask, stage)
        if trace is not None:
            trace.append(("forward", stage, re, im))
    return re, im


def code_spectrum(re, im, mask, trace=None):
    """Code transform, conjugated as stored in u_ram_code."""
    re, im = forward(re, im, mask, trace)
    return re, sat16(-im)


def product(re, im, code_re, code_im, shift):
    out_re = sat16((re * code_re - im * code_im) >> shift)
    out_im = sat16((re * code_im + im * code_re) >> shift)
    return out_re, out_im


def inverse_stage(re, im, mask, stage):
    a_re, a_im = re[0::2], im[0::2]
    p_re, p_im = re[1::2], im[1::2]
    step = STAGES - 1 - stage
    exponent = ((BUTTERFLY >> step) << step) & (HALF - 1)
    w_re, w_im = TWIDDLE_RE[exponent], TWIDDLE_IM[exponent]
    b_re = (p_re * w_re + p_im * w_im) >> 14
    b_im = (p_im * w_re - p_re * w_im) >> 14

    out_re = np.empty(POINTS, dtype=np.int64)
    out_im = np.empty(POINTS, dtype=np.int64)
    out_re[:HALF] = halve(a_re + b_re, mask, stage)
    out_im[:HALF] = halve(a_im + b_im, mask, stage)
    out_re[HALF:] = halve(a_re - b_re, mask, stage)
    out_im[HALF:] = halve(a_im - b_im, mask, stage)
    return out_re, out_im


def inverse(re, im, mask, trace=None):
    """Inverse transform from bit-reversed input to natural order."""
    re = np.asarray(re, dtype=np.int64)
    im = np.asarray(im, dtype=np.int64)
    for stage in range(STAGES):
        re, im = inverse_stage(re, im, mask, stage)
        if trace is not None:
            trace.append(("inverse", stage, re, im))
    return re, im


def correlate(re, im, code_re, code_im, shift, mask, trace=None):
    """Code product in stage 0, then the inverse."""
    re, im = product(np.asarray(re, dtype=np.int64), np.asarray(im, dtype=np.int64), code_re, code_im, shift)
    return inverse(re, im, mask, trace)


def magnitude(re, im):
    return (re * re + im * im) >> 4


def accumulate(sums, magnitudes, first):
    if first or sums is None:
        return magnitudes.copy()
    return np.minimum(sums + magnitudes, SUM_LIMIT)


def peak_and_mean(sums):
    """Largest sum (lowest lag on a tie) and the mean."""
    lag = int(np.argmax(sums))
    return int(sums[lag]), lag, int(sums.sum()) >> 11
