"""Capture test vectors and checks"""

import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model.fixedpoint import downconvert, halfband_taps  # noqa: E402

FIRST_RISE = 200
WINDOW_OFFSET = 16


def adc_samples(words, seed, sweep_words):
    """Random 12-bit samples with full-scale bursts that saturate Q."""
    rng = np.random.default_rng(seed)
    h = rng.integers(-2048, 2048, words)
    v = rng.integers(-2048, 2048, words)

    # Push chosen samples to full scale with the sign of their tap, so that
    # the Q sum of the sample after them passes the 16-bit range.
    taps = halfband_taps()
    sweep_base = FIRST_RISE + 1 + 2 * sweep_words
    for count, m in enumerate(range(24, min(sweep_words // 2, 150), 20)):
        sign = 1 if count % 2 == 0 else -1
        for k in range(0, 31, 2):
            n = 2 * m + 1 - k
            mixer = -1 if n % 4 == 1 else 1
            value = sign * mixer * int(np.sign(taps[k])) * 2048
            h[sweep_base + n] = min(value, 2047)
            v[sweep_base + n] = max(min(-value, 2047), -2048)
    return h, v


def write_adc(path, h, v):
    with open(path, "w") as f:
        for a, b in zip(h, v):
            f.write("%03x %03x\n" % (a & 0xFFF, b & 0xFFF))


def expected_block(h, v, rise, sweep_samples, n_range, n_az):
    """Window samples of the block whose first trigger rose in word rise."""
    sweep_words = 2 * sweep_samples
    start = rise + 1
    need = start + n_az * sweep_words
    result = []
    for channel in (h, v):
        x = np.zeros(need, dtype=np.int64)
        have = min(len(channel), need)
        x[:have] = channel[:have]
        x = x[start:need].reshape(n_az, sweep_words)
        re, im = downconvert(x, WINDOW_OFFSET, n_range)
        result.append((re, im))
    return result


def read_log(path):
    """Events by kind, and every numeric event in log order under "order"."""
    events = {"D": [], "F": [], "S": [], "A": [], "B": [], "R": [], "P": [], "E": [], "C": [], "END": [],
              "order": []}
    with open(path) as f:
        for line in f:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("D", "F", "S", "A", "B", "R", "P"):
                values = tuple(int(x) for x in fields[1:])
                events[kind].append(values)
                events["order"].append((kind, values))
            elif kind in events:
                events[kind].append(line.strip())
    return events


def check_block(samples, expect, n_range, n_az, complete):
    """Compare one block's transfers in order, a prefix unless complete."""
    (h_re, h_im), (v_re, v_im) = expect
    if complete and len(samples) != n_range * n_az:
        return "block has %d samples, %d expected" % (len(samples), n_range * n_az)
    if len(samples) > n_range * n_az:
        return "block has %d samples, more than %d" % (len(samples), n_range * n_az)
    for index, sample in enumerate(samples):
        block, sob, eob, sol, eol, line, hr, hi, vr, vi = sample
        k, q = divmod(index, n_range)
        want = (k == 0, k == n_az - 1, q == 0, q == n_range - 1, k,
                h_re[k, q], h_im[k, q], v_re[k, q], v_im[k, q])
        got = (bool(sob), bool(eob), bool(sol), bool(eol), line, hr, hi, vr, vi)
        if tuple(int(x) for x in want) != tuple(int(x) for x in got):
            return "sample %d (line %d, q %d): got %s, expected %s" % (
                index, k, q, got, tuple(int(x) for x in want))
    return None
