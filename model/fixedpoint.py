"""Fixed-point arithmetic"""

import math

import numpy as np

from model.twiddle import stage_exponents, twiddle

DATA_W = 18
STORE_W = 16
PHASE_W = 52
ANGLE_W = 20
COEF_W = 40
CORDIC_STEPS = 16
VECTOR_STEPS = 12

PHASE_MASK = (1 << PHASE_W) - 1
ANGLE_MASK = (1 << ANGLE_W) - 1
COEF_MASK = (1 << COEF_W) - 1


def round_shift(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def saturate(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return np.clip(x, low, high), (x > high) | (x < low)


def saturate_pair(re, im, width):
    re, re_clamped = saturate(re, width)
    im, im_clamped = saturate(im, width)
    return re, im, re_clamped | im_clamped


def sign_extend(x, width):
    x = np.asarray(x, dtype=np.int64) & ((1 << width) - 1)
    sign = 1 << (width - 1)
    return (x ^ sign) - sign


# Down-conversion

def halfband_taps():
    taps = np.zeros(31, dtype=np.int64)
    for k in range(31):
        u = k - 15
        if u == 0:
            taps[k] = 65536
        elif u % 2:
            t = u / 2
            sinc = math.sin(math.pi * t) / (math.pi * t)
            window = 0.54 + 0.46 * math.cos(2 * math.pi * u / 30)
            taps[k] = math.floor(131072 * 0.5 * sinc * window + 0.5)
    return taps


def mix(adc):
    x = np.asarray(adc, dtype=np.int64)
    phase = np.arange(x.shape[-1]) % 4
    v_re = np.where(phase == 0, x, np.where(phase == 2, -x, 0))
    v_im = np.where(phase == 1, -x, np.where(phase == 3, x, 0))
    return v_re, v_im


def downconvert(adc, window_offset, n_range):
    x = np.asarray(adc, dtype=np.int64)
    if window_offset < 15 or 2 * (window_offset + n_range) > x.shape[-1]:
        raise ValueError("window does not fit the sweep")
    v_re, v_im = mix(x)
    taps = halfband_taps()
    m = window_offset + np.arange(n_range)

    # sum the taps
    acc_re = np.zeros(x.shape[:-1] + (n_range,), dtype=np.int64)
    acc_im = np.zeros_like(acc_re)
    for k in np.flatnonzero(taps):
        acc_re += taps[k] * v_re[..., 2 * m + 1 - k]
        acc_im += taps[k] * v_im[..., 2 * m + 1 - k]

    re, _ = saturate(round_shift(acc_re, 13), STORE_W)
    im, _ = saturate(round_shift(acc_im, 13), STORE_W)
    return re, im


# FFT

def bitrev_indices(m):
    index = np.arange(1 << m, dtype=np.int64)
    result = np.zeros_like(index)
    for bit in range(m):
        result |= ((index >> bit) & 1) << (m - 1 - bit)
    return result


def centered_indices(m):
    # position q of centered order holds natural bin q xor N/2
    return np.arange(1 << m, dtype=np.int64) ^ (1 << (m - 1))


def reorder_centered(re, im):
    m = int(np.asarray(re).shape[-1]).bit_length() - 1
    index = bitrev_indices(m)[centered_indices(m)]
    return np.take(re, index, axis=-1), np.take(im, index, axis=-1)


def reorder_natural(re, im):
    m = int(np.asarray(re).shape[-1]).bit_length() - 1
    index = bitrev_indices(m)
    return np.take(re, index, axis=-1), np.take(im, index, axis=-1)


def natural_to_centered(re, im):
    m = int(np.asarray(re).shape[-1]).bit_length() - 1
    index = centered_indices(m)
    return np.take(re, index, axis=-1), np.take(im, index, axis=-1)


def complex_multiply(re, im, c, d):
    out_re = round_shift(re * c - im * d, 16)
    out_im = round_shift(re * d + im * c, 16)
    return saturate_pair(out_re, out_im, DATA_W)


def fft_r22(re, im, scale, inverse=False):
    re = np.array(re, dtype=np.int64)
    im = np.array(im, dtype=np.int64)
    n = re.shape[-1]
    m = n.bit_length() - 1
    if n != 1 << m or m < 1:
        raise ValueError("FFT length must be a power of two")
    lead = re.shape[:-1]
    count = np.zeros(lead, dtype=np.int64)
    position = np.arange(n)

    for s in range(m):
        half = n >> (s + 1)

        # butterfly
        shape = lead + (n // (2 * half), 2, half)
        r = re.reshape(shape)
        i = im.reshape(shape)
        u_re = r[..., 0, :] + r[..., 1, :]
        u_im = i[..., 0, :] + i[..., 1, :]
        v_re = r[..., 0, :] - r[..., 1, :]
        v_im = i[..., 0, :] - i[..., 1, :]
        if (scale >> s) & 1:
            u_re, u_im = round_shift(u_re, 1), round_shift(u_im, 1)
            v_re, v_im = round_shift(v_re, 1), round_shift(v_im, 1)
        u_re, u_im, u_sat = saturate_pair(u_re, u_im, DATA_W)
        v_re, v_im, v_sat = saturate_pair(v_re, v_im, DATA_W)
        count += u_sat.sum(axis=(-1, -2)) + v_sat.sum(axis=(-1, -2))
        re = np.stack((u_re, v_re), axis=-2).reshape(lead + (n,))
        im = np.stack((u_im, v_im), axis=-2).reshape(lead + (n,))

        # rotate by -j (forward) or +j (inverse)
        if s % 2 == 0 and s + 1 < m:
            select = (position % (2 * half)) >= (3 * half) // 2
            a = re[..., select]
            b = im[..., select]
            if inverse:
                new_re, clamped = saturate(-b, DATA_W)
                new_im = a
            else:
                new_re = b
                new_im, clamped = saturate(-a, DATA_W)
            re[..., select] = new_re
            im[..., select] = new_im
            count += clamped.sum(axis=-1)

        # twiddle
        if s % 2 == 1 and s < m - 1:
            exponent, period = stage_exponents(n, s)
            select = exponent != 0
            c, d = twiddle(exponent[select], period, inverse)
            new_re, new_im, clamped = complex_multiply(
                re[..., select], im[..., select], c, d)
            re[..., select] = new_re
            im[..., select] = new_im
            count += clamped.sum(axis=-1)

    return re, im, count


# Bank conversions

def store16(x, shift):
    return saturate(round_shift(np.asarray(x, dtype=np.int64), shift), STORE_W)


def load18(x, shift):
    return np.asarray(x, dtype=np.int64) << shift


# Phase generator

def _words(words, count):
    if isinstance(words, tuple):
        return [sign_extend(w, COEF_W) for w in words]
    words = np.asarray(words, dtype=np.int64)
    return [sign_extend(words[..., k], COEF_W) for k in range(count)]


def initial_states(line_words, block_words):
    p0, p1, p2 = _words(line_words, 3)
    b0, b1, b2, b3, b4 = _words(block_words, 5)
    states = [(p0 << 12) + (b0 << 12), (p1 << 12) + (b1 << 12),
              (p2 << 8) + (b2 << 8), b3 << 4, b4]
    states = np.broadcast_arrays(*states)
    return [(s & PHASE_MASK).astype(np.uint64) for s in states]


def phase_accumulate(line_words, block_words, n):
    states = initial_states(line_words, block_words)
    index = np.arange(n, dtype=np.int64)

    # Newton form of the difference chain; uint64 products wrap modulo
    # 2**64, which leaves the low 52 bits exact
    total = np.zeros(states[0].shape + (n,), dtype=np.uint64)
    for k, state in enumerate(states):
        binomial = np.ones(n, dtype=np.int64)
        for j in range(k):
            binomial = binomial * (index - j)
        binomial //= math.factorial(k)
        total += state[..., None] * binomial.astype(np.uint64)
    return total & np.uint64(PHASE_MASK)


def phase_angles(line_words, block_words, n):
    phase = phase_accumulate(line_words, block_words, n)
    return ((phase >> np.uint64(PHASE_W - ANGLE_W)) & np.uint64(ANGLE_MASK)).astype(np.int64)


# CORDIC

def cordic_angles():
    return np.array([math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 20 + 0.5)
                     for i in range(CORDIC_STEPS)], dtype=np.int64)


def cordic_rotate(re, im, theta):
    a = np.asarray(re, dtype=np.int64)
    b = np.asarray(im, dtype=np.int64)
    theta = np.asarray(theta, dtype=np.int64) & ANGLE_MASK
    a, b, theta = np.broadcast_arrays(a, b, theta)

    # split off quarter turns
    quarter = ((theta + (1 << 17)) >> 18) % 4
    z = sign_extend(theta - quarter * (1 << 18), ANGLE_W)
    x = np.select([quarter == 0, quarter == 1, quarter == 2], [a, -b, -a], b) << 2
    y = np.select([quarter == 0, quarter == 1, quarter == 2], [b, a, -b], -a) << 2

    # iterate
    for i, step in enumerate(cordic_angles()):
        positive = z >= 0
        dx = y >> i
        dy = x >> i
        x = np.where(positive, x - dx, x + dx)
        y = np.where(positive, y + dy, y - dy)
        z = np.where(positive, z - step, z + step)

    return saturate_pair(round_shift(x, 3), round_shift(y, 3), DATA_W)


# Detection

def magnitude(re, im):
    a = np.asarray(re, dtype=np.int64)
    b = np.asarray(im, dtype=np.int64)

    # fold into the right half plane
    x = np.abs(a) << 2
    y = np.where(a >= 0, b, -b) << 2

    # vector onto the x axis
    for i in range(VECTOR_STEPS):
        positive = y >= 0
        dx = y >> i
        dy = x >> i
        x = np.where(positive, x + dx, x - dx)
        y = np.where(positive, y - dy, y + dy)
    return round_shift(x, 2)


def looks(magnitudes):
    m = np.asarray(magnitudes, dtype=np.int64)
    lines, samples = m.shape[-2:]
    m = m.reshape(m.shape[:-2] + (lines // 2, 2, samples // 2, 2))
    return m.sum(axis=(-1, -3))


def log_table():
    return np.array([math.floor(32 * math.log2(1 + f / 32) + 0.5) for f in range(32)],
                    dtype=np.int64)


def log_value(look_sum):
    s = np.asarray(look_sum, dtype=np.int64)
    _, exponent = np.frexp(np.maximum(s, 1).astype(np.float64))
    e = exponent.astype(np.int64) - 1
    f = ((s << (20 - e)) >> 15) & 31
    return np.where(s > 0, 32 * e + log_table()[f], 0)


def log_pixels(look_sum, log_offset, log_gain):
    lg = log_value(look_sum)
    pixel = ((lg - log_offset) * log_gain + 8) >> 4
    return np.clip(pixel, 0, 255).astype(np.uint8)
