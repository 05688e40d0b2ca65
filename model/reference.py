"""Double-precision focuser"""

import numpy as np

from model import fixedpoint as fp
from model.coefgen import exact_phases
from model.scene import Layout


def rotation(cycles):
    return np.exp(2j * np.pi * cycles)


def downconvert(config, adc):
    """Complex window of every sweep, same mixer and taps as the capture unit"""
    x = np.asarray(adc, dtype=np.float64)
    n = np.arange(x.shape[-1])
    v = x * (-1j) ** (n % 4)
    taps = fp.halfband_taps() / 2.0 ** 13
    m = config.window_offset + np.arange(config.n_range)
    z = np.zeros(x.shape[:-1] + (config.n_range,), dtype=np.complex128)
    for k in np.flatnonzero(taps):
        z += taps[k] * v[..., 2 * m + 1 - k]
    return z


def range_unit(config, z, rvp):
    """Range FFT, RVP rotation in centered order, inverse FFT fed in that order"""
    n = config.n_range
    spectrum = np.fft.fftshift(np.fft.fft(z, axis=-1), axes=-1)
    spectrum *= rotation(rvp)
    return n * np.fft.ifft(spectrum, axis=-1)


def focus(config, geometry, adc, phases=None, stages=None):
    """Complex image of one channel, [range line p, azimuth sample m]"""
    if phases is None:
        phases = exact_phases(config, geometry)
    lay = Layout(config, geometry)
    n_az = config.n_az

    # per sweep
    bank = range_unit(config, downconvert(config, adc), phases["rvp"])
    if stages is not None:
        stages["bank0"] = bank

    # pass 1, [Doppler line a, time n]
    bank = np.fft.fft(bank, axis=0)
    if stages is not None:
        stages["bank1"] = bank

    # pass 2, [Doppler line a, centered range bin]
    bank = bank * rotation(phases["a"])
    bank = np.fft.fftshift(np.fft.fft(bank, axis=-1), axes=-1)
    bank = bank * rotation(phases["b"])
    if stages is not None:
        stages["bank2"] = bank

    # pass 3, from the wrap line
    line = (lay.wrap_line + np.arange(n_az)) % n_az
    data = bank[line, :].T * rotation(phases["c"])
    return n_az * np.fft.ifft(data, axis=-1)


def focus_pair(config, geometry, adc_h, adc_v):
    phases = exact_phases(config, geometry)
    return np.stack([focus(config, geometry, adc, phases) for adc in (adc_h, adc_v)])
