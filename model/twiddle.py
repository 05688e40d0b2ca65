"""Twiddle tables"""

import numpy as np


def twiddle(exponent, period, inverse=False):
    """Return (c, d) of W_period**exponent in 2**16 units."""
    angle = 2.0 * np.pi * np.asarray(exponent, dtype=np.float64) / period
    c = np.floor(65536.0 * np.cos(angle) + 0.5).astype(np.int64)
    d = np.floor(-65536.0 * np.sin(angle) + 0.5).astype(np.int64)
    if inverse:
        d = -d
    return c, d


def stage_exponents(n_points, stage):
    """Twiddle exponents of W_2P after odd stage `stage`, by position."""
    half = n_points >> (stage + 1)
    span = 2 * half
    t = np.arange(n_points) % (2 * span)
    b1 = (t >= span).astype(np.int64)
    tp = t % span
    b2 = (tp >= span // 2).astype(np.int64)
    j3 = tp % (span // 2)
    return j3 * (b1 + 2 * b2), 2 * span
