"""Phase coefficient generator"""

import numpy as np

from model import fixedpoint as fp
from model.scene import LIGHT, Layout

BLOCK_SHIFTS = (40, 40, 44, 48, 52)
HALF_ANGLE = 2.0 ** -(fp.ANGLE_W + 1)


# Exact phases, cycles of rotation

def _spectrum(lay, fast, doppler):
    """R-independent factor D(t, f) of the range-Doppler phase R * D"""
    g = lay.geometry
    frequency = g.carrier + lay.chirp_rate * fast
    return np.sqrt((2 * frequency / LIGHT) ** 2 - (doppler / g.speed) ** 2)


def exact_phases(config, geometry):
    lay = Layout(config, geometry)
    g = geometry
    k = lay.chirp_rate
    n_range, n_az = config.n_range, config.n_az
    position = np.arange(n_range)
    beat = lay.beat(position)
    delay = lay.delay(beat)

    # The RVP step moves every echo start to the deskew delay, so that no
    # valid sample wraps around the window, and the time axis of pass 2
    # starts at the window start less that delay.
    deskew = g.deskew_delay
    origin = lay.window_start - deskew
    rvp = (delay ** 2 - 2 * delay * deskew) * k / 2

    # pass 2 phase A: intra-sweep Doppler, bulk migration and the (-1)**n
    # of the centered inverse FFT, over time n
    doppler = lay.line_doppler(np.arange(n_az))[:, None]
    fast = origin + position[None, :] / lay.complex_rate
    bulk = (_spectrum(lay, fast, doppler) - _spectrum(lay, 0.0, doppler)
            - 2 * k * fast / LIGHT)
    a = -(doppler * fast + lay.center_range * bulk) - 0.5 * position[None, :]

    # pass 2 phase B: window origin and RVP residue, over centered range bins
    b = -(beat[None, :] * origin + delay[None, :] * doppler + doppler ** 2 / (2 * k))

    # pass 3 phase C: azimuth compression, range line p over position q
    slant = lay.range_of(position)[:, None]
    az_doppler = lay.doppler(np.arange(n_az))[None, :]
    c = -slant * (_spectrum(lay, 0.0, az_doppler) - 2 / lay.wavelength)

    return {"rvp": rvp, "a": a, "b": b, "c": c}


# Fitting

def _binomial_basis(n, degree):
    index = np.arange(n, dtype=np.float64)
    columns = [np.ones(n)]
    for order in range(1, degree + 1):
        columns.append(columns[-1] * (index - order + 1) / order)
    return np.stack(columns, axis=1)


def _solve(basis, values):
    """Least squares with column scaling, values [lines, n]"""
    scale = np.abs(basis).max(axis=0)
    coef, *_ = np.linalg.lstsq(basis / scale, values.T, rcond=None)
    return (coef / scale[:, None]).T


def _word(value, shift, wrap):
    """Quantize cycles to a 40-bit word, returns (word, cycles it stands for)

    A wrapped word drops whole cycles, which a generator term with integer
    basis values never notices. The fit goes on with the unwrapped value so
    that its residue stays smooth."""
    value = np.asarray(value, dtype=np.float64)
    whole = np.floor(value + 0.5) if wrap else np.zeros_like(value)
    word = np.round((value - whole) * 2.0 ** shift).astype(np.int64)
    value = whole + word * 2.0 ** -shift
    if wrap and shift == fp.COEF_W:
        word = fp.sign_extend(word, fp.COEF_W)
    limit = 1 << (fp.COEF_W - 1)
    if np.any((word < -limit) | (word >= limit)):
        raise ValueError(f"coefficient out of range at 2**-{shift}")
    return word, value


def fit_lines(phase):
    """Per-line quadratic plus block quartic, returns (table, block words)"""
    phase = np.atleast_2d(phase)
    n = phase.shape[-1]
    basis = _binomial_basis(n, 4)
    low = basis[:, :3]

    # shared cubic and quartic from the line mean, quadratic projected out
    mean = phase.mean(axis=0)
    projector = np.eye(n) - low @ np.linalg.pinv(low)
    high = _solve(projector @ basis[:, 3:], (projector @ mean)[None, :])[0]
    b3, b3_value = _word(high[0], 48, False)
    b4, b4_value = _word(high[1], 52, False)
    residue = phase - b3_value * basis[:, 3] - b4_value * basis[:, 4]

    # quantize from the highest order down, refitting the rest each time
    coef = _solve(low, residue)
    p2, value = _word(coef[:, 2], 44, True)
    residue = residue - value[:, None] * basis[:, 2]
    coef = _solve(basis[:, :2], residue)
    p1, value = _word(coef[:, 1], 40, True)
    residue = residue - value[:, None] * basis[:, 1]

    # the angle truncates, so center p0 half an angle step up
    p0, _ = _word(residue.mean(axis=1) + HALF_ANGLE, 40, True)
    table = np.stack((p0, p1, p2), axis=1)
    return table, (0, 0, 0, int(b3), int(b4))


def fit_block(phase):
    """Block words only, for a generator with no per-line table"""
    phase = np.asarray(phase, dtype=np.float64)
    n = phase.size
    basis = _binomial_basis(n, 4)
    words = [0] * 5
    residue = phase.copy()
    for order in (4, 3, 2, 1):
        coef = _solve(basis[:, :order + 1], residue[None, :])[0]
        word, value = _word(coef[order], BLOCK_SHIFTS[order], order <= 2)
        words[order] = int(word)
        residue = residue - value * basis[:, order]
    words[0] = int(_word(residue.mean() + HALF_ANGLE, 40, True)[0])
    return tuple(words)


def generated_phase(table, block, n):
    """Angles that the generator produces, cycles"""
    if table is None:
        table = (0, 0, 0)
    return fp.phase_angles(table, tuple(block), n) / 2.0 ** fp.ANGLE_W


def _wrap_half(x):
    return x - np.floor(x + 0.5)


def fit_error(exact, table, block):
    """Worst generated-minus-exact phase, degrees"""
    exact = np.atleast_2d(exact)
    generated = generated_phase(table, block, exact.shape[-1])
    return float(np.abs(_wrap_half(generated - exact)).max() * 360.0)


# Motion records, the payload computer's fit

def swath_positions(config, geometry, margin=9.5e6):
    """Centered positions q whose beat lies inside the swath"""
    lay = Layout(config, geometry)
    return np.flatnonzero(np.abs(lay.beat(np.arange(config.n_range))) <= margin)


def sweep_times(config, geometry):
    """Centre of each sweep's window, from the block centre"""
    lay = Layout(config, geometry)
    centre = lay.window_start + (config.n_range - 1) / (2 * lay.complex_rate)
    return np.arange(config.n_az) * lay.sweep_period + centre - lay.block_center


def motion_phases(config, geometry, motion):
    """Phase that removes each sweep's line-of-sight change, cycles [N_A, N_R]"""
    lay = Layout(config, geometry)
    cross, up = motion.offset(sweep_times(config, geometry))
    slant = lay.range_of(np.arange(config.n_range))
    change = lay.line_of_sight(slant[None, :], cross[:, None], up[:, None])
    return -2 * change / lay.wavelength


def fit_records(phase, positions):
    """Quadratic words r0, r1, r2 of each sweep, fitted over the given positions"""
    phase = np.atleast_2d(phase)[:, positions]
    basis = _binomial_basis(int(positions.max()) + 1, 2)[positions]

    # quantize from the highest order down, refitting the rest each time
    coef = _solve(basis, phase)
    r2, value = _word(coef[:, 2], 44, True)
    residue = phase - value[:, None] * basis[:, 2]
    coef = _solve(basis[:, :2], residue)
    r1, value = _word(coef[:, 1], 40, True)
    residue = residue - value[:, None] * basis[:, 1]
    r0, _ = _word(residue.mean(axis=1), 40, True)
    return np.stack((r0, r1, r2), axis=1)


def motion_records(config, geometry, motion):
    """Record words of every sweep, [N_A, 3], signed"""
    positions = swath_positions(config, geometry)
    return fit_records(motion_phases(config, geometry, motion), positions)


def record_phase(records, n):
    """Cycles that each record adds at centered positions 0 .. n-1, unrounded"""
    words = fp.sign_extend(np.asarray(records, dtype=np.int64), fp.COEF_W).astype(np.float64)
    basis = _binomial_basis(n, 2)
    scale = np.array([2.0 ** -40, 2.0 ** -40, 2.0 ** -44])
    return (words * scale) @ basis.T


def record_error(config, geometry, motion, records):
    """Worst generated-minus-exact record phase over the swath, degrees"""
    positions = swath_positions(config, geometry)
    exact = motion_phases(config, geometry, motion)[:, positions]
    generated = generated_phase(np.asarray(records), (0, 0, 0, 0, 0), config.n_range)[:, positions]
    return float(np.abs(_wrap_half(generated - exact)).max() * 360.0)


# Entry point

def fit(config, geometry):
    """Register contents for one block and the worst fit error of each generator"""
    lay = Layout(config, geometry)
    phases = exact_phases(config, geometry)

    rvp = fit_block(phases["rvp"])
    table_a, block_a = fit_lines(phases["a"])
    table_b, block_b = fit_lines(phases["b"])
    table_c, block_c = fit_lines(phases["c"])

    coefficients = {
        "rvp": rvp,
        "block_a": block_a, "table_a": table_a,
        "block_b": block_b, "table_b": table_b,
        "block_c": block_c, "table_c": table_c,
        "wrap_line": lay.wrap_line,
        "window_offset": config.window_offset,
    }
    errors = {
        "rvp": fit_error(phases["rvp"], None, rvp),
        "a": fit_error(phases["a"], table_a, block_a),
        "b": fit_error(phases["b"], table_b, block_b),
        "c": fit_error(phases["c"], table_c, block_c),
    }
    return coefficients, errors


def coefficients(config, geometry):
    return fit(config, geometry)[0]


def unsigned_words(coefficients):
    """Same contents as 40-bit unsigned register words"""
    mask = fp.COEF_MASK
    out = dict(coefficients)
    for key in ("rvp", "block_a", "block_b", "block_c"):
        out[key] = tuple(int(w) & mask for w in coefficients[key])
    for key in ("table_a", "table_b", "table_c"):
        out[key] = np.asarray(coefficients[key], dtype=np.int64) & mask
    return out


if __name__ == "__main__":
    import argparse

    from model.config import CONFIGS
    from model.scene import geometry_for

    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="reduced", choices=sorted(CONFIGS))
    args = parser.parse_args()
    cfg = CONFIGS[args.config]
    _, errs = fit(cfg, geometry_for(cfg))
    for name, value in errs.items():
        print(f"{name:4s} worst fit error {value:.4f} deg")
