"""Point-target scene"""

from dataclasses import dataclass

import numpy as np

from model.config import CONFIGS, Config

LIGHT = 299792458.0
ADC_MIN = -2048
ADC_MAX = 2047


@dataclass(frozen=True)
class Geometry:
    carrier: float = 94.0e9
    bandwidth: float = 200.0e6
    adc_rate: float = 50.0e6
    speed: float = 7500.0
    reference_range: float = 350.0e3 - 5.35e-6 * LIGHT / 2
    beat_offset: float = -10.7e6
    deskew_delay: float = 0.6e-6
    doppler_centroid: float = 1200.0
    antenna_length: float = 3.2
    noise: float = 8.0
    look_angle: float = 20.0


@dataclass(frozen=True)
class Motion:
    """Antenna offset from the nominal track, sinusoidal along the block

    Cross-track is positive towards the swath and vertical is positive up.
    Time runs from the block centre."""
    cross_track: float = 0.0
    vertical: float = 0.0
    period: float = 1.0
    phase: float = 0.0

    def offset(self, time):
        wave = np.sin(2 * np.pi * np.asarray(time, dtype=np.float64) / self.period + self.phase)
        return self.cross_track * wave, self.vertical * wave


@dataclass(frozen=True)
class Target:
    range: float
    time: float
    amplitude: tuple = (100.0, 100.0)
    phase: tuple = (0.0, 0.0)


# The reduced case is a short-range scaled geometry, so that 64 sweeps of
# 6.4 us hold a whole aperture.
GEOMETRIES = {
    "full": Geometry(),
    "reduced": Geometry(reference_range=120.0 - 0.704e-6 * LIGHT / 2, beat_offset=-22.0e6,
                        deskew_delay=0.4e-6, doppler_centroid=20.0e3, antenna_length=0.45,
                        look_angle=60.0),
}


class Layout:
    """Derived timing and axes of one configuration and geometry"""

    def __init__(self, config: Config, geometry: Geometry):
        self.config = config
        self.geometry = geometry
        g = geometry
        n_range, n_az = config.n_range, config.n_az

        # sweep and sampling
        self.sweep_period = 2 * config.sweep_samples / g.adc_rate
        self.chirp_rate = g.bandwidth / self.sweep_period
        self.complex_rate = g.adc_rate / 2
        self.wavelength = LIGHT / g.carrier
        self.window_start = (2 * config.window_offset - 14) / g.adc_rate
        self.window_length = n_range / self.complex_rate
        self.bin_spacing = self.complex_rate / n_range

        # swath center
        self.center_delay = -g.beat_offset / self.chirp_rate
        self.center_range = g.reference_range + LIGHT * self.center_delay / 2

        # azimuth
        self.prf = 1.0 / self.sweep_period
        self.doppler_spacing = self.prf / n_az
        self.wrap_start = int(round(g.doppler_centroid / self.doppler_spacing)) - n_az // 2
        self.wrap_line = self.wrap_start % n_az

        # flat scene below the track, look angle given at the swath center
        self.height = self.center_range * np.cos(np.radians(g.look_angle))
        self.block_center = n_az * self.sweep_period / 2

    # range axis, centered position q
    def beat(self, position):
        return (np.asarray(position, dtype=np.float64) - self.config.n_range / 2) * self.bin_spacing

    def delay(self, beat):
        return (np.asarray(beat, dtype=np.float64) - self.geometry.beat_offset) / self.chirp_rate

    def range_of(self, position):
        return self.geometry.reference_range + LIGHT * self.delay(self.beat(position)) / 2

    def position_of(self, slant_range):
        beat = self.geometry.beat_offset + self.chirp_rate * 2 * (slant_range - self.geometry.reference_range) / LIGHT
        return beat / self.bin_spacing + self.config.n_range / 2

    # Doppler of pass 3 position q, and of bank line a
    def doppler(self, position):
        return (self.wrap_start + np.asarray(position, dtype=np.float64)) * self.doppler_spacing

    def line_doppler(self, line):
        offset = (np.asarray(line, dtype=np.int64) - self.wrap_start) % self.config.n_az
        return self.doppler(offset)

    # azimuth time of output sample m
    def sample_of(self, time):
        return time / self.sweep_period

    def beam_offset(self, slant_range):
        """Beam-center crossing time less zero-Doppler time"""
        g = self.geometry
        return g.doppler_centroid * self.wavelength * slant_range / (2 * g.speed ** 2)

    def valid_samples(self, slant_range):
        """Window samples that hold echo of one target after deskew"""
        delay = 2 * (slant_range - self.geometry.reference_range) / LIGHT
        lost = max(delay - self.geometry.deskew_delay, 0.0) * self.complex_rate
        return self.config.n_range - lost

    def look_cosine(self, slant_range):
        return self.height / np.asarray(slant_range, dtype=np.float64)

    def line_of_sight(self, slant_range, cross_track, vertical):
        """Range change of a point at zero Doppler, first order in the offsets"""
        cosine = self.look_cosine(slant_range)
        return -cross_track * np.sqrt(1.0 - cosine ** 2) + vertical * cosine

    def swath(self, margin=9.5e6):
        """Slant ranges whose beat lies inside +-margin"""
        low = self.geometry.reference_range + LIGHT * self.delay(-margin) / 2
        high = self.geometry.reference_range + LIGHT * self.delay(margin) / 2
        return low, high


def layout(config, geometry=None):
    if geometry is None:
        geometry = geometry_for(config)
    return Layout(config, geometry)


def geometry_for(config):
    for name, cfg in CONFIGS.items():
        if cfg == config:
            return GEOMETRIES[name]
    if config.n_range == CONFIGS["full"].n_range:
        return GEOMETRIES["full"]
    return GEOMETRIES["reduced"]


def _offset_range(lay, target, t, motion):
    """Closest-approach range with the antenna moved, less the nominal one

    The antenna at (y, z) off the track sees the target at ground range G
    and height H at R**2 = (G - y)**2 + (H + z)**2 across track. The
    difference is formed without cancellation."""
    cross, up = motion.offset(t - lay.block_center)
    ground = np.sqrt(target.range ** 2 - lay.height ** 2)
    change = -2 * ground * cross + cross ** 2 + 2 * lay.height * up + up ** 2
    return change / (np.sqrt(target.range ** 2 + change) + target.range)


def echo(config, geometry, target, channel, motion=None):
    """Noise-free real IF signal of one target, [sweep, ADC sample]"""
    lay = Layout(config, geometry)
    g = geometry
    fast = np.arange(2 * config.sweep_samples) / g.adc_rate
    slow = np.arange(config.n_az) * lay.sweep_period
    amplitude = target.amplitude[channel]
    out = np.zeros((config.n_az, fast.size))
    if amplitude == 0:
        return out

    # keep the sweeps inside the first nulls of the beam
    center = target.time + lay.beam_offset(target.range)
    half = 1.2 * lay.wavelength * target.range / (g.antenna_length * g.speed)
    sweeps = np.flatnonzero(np.abs(slow + lay.sweep_period / 2 - center) < half)
    if sweeps.size == 0:
        return out
    t = slow[sweeps, None] + fast[None, :]

    # continuous-motion range, differenced against the reference first
    along = g.speed * (t - target.time)
    if motion is None:
        slant = np.sqrt(target.range ** 2 + along ** 2)
        excess = (target.range - g.reference_range) + along ** 2 / (slant + target.range)
    else:
        shift = _offset_range(lay, target, t, motion)
        closest = target.range + shift
        slant = np.sqrt(closest ** 2 + along ** 2)
        excess = (target.range - g.reference_range) + shift + along ** 2 / (slant + closest)
    delay = 2 * excess / LIGHT

    # dechirped phase, cycles
    k = lay.chirp_rate
    cycles = ((g.adc_rate / 4 + g.beat_offset) * fast + (g.carrier + k * fast) * delay
              - 0.5 * k * delay ** 2 + target.phase[channel] / (2 * np.pi))
    cycles = np.mod(cycles, 1.0)

    # two-way beam, centered on the Doppler centroid
    squint = along / slant - lay.wavelength * g.doppler_centroid / (2 * g.speed)
    beam = np.sinc(g.antenna_length * squint / lay.wavelength) ** 2

    # the IF filter rejects the neighbouring chirp outside [delay, T + delay)
    valid = (fast >= delay) & (fast < lay.sweep_period + delay)
    out[sweeps] = amplitude * beam * valid * np.cos(2 * np.pi * cycles)
    return out


def thermal_noise(config, geometry, seed=1, noise=None):
    """The receiver noise that simulate adds to each channel, or None"""
    rng = np.random.default_rng(seed)
    sigma = geometry.noise if noise is None else noise
    shape = (config.n_az, 2 * config.sweep_samples)
    return [rng.normal(0.0, sigma, shape) if sigma > 0 else None for _ in range(2)]


def simulate(config, geometry, targets, seed=1, noise=None, motion=None):
    """ADC samples of both channels, two int16 arrays [sweep, 2 * sweep_samples]"""
    channels = []
    for channel, thermal in enumerate(thermal_noise(config, geometry, seed, noise)):
        signal = np.zeros((config.n_az, 2 * config.sweep_samples))
        for target in targets:
            signal += echo(config, geometry, target, channel, motion)
        if thermal is not None:
            signal += thermal
        samples = np.clip(np.floor(signal + 0.5), ADC_MIN, ADC_MAX)
        channels.append(samples.astype(np.int16))
    return channels[0], channels[1]
