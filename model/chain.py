"""Bit-exact focusing chain"""

from dataclasses import dataclass

import numpy as np

from model import fixedpoint as fp
from model.config import Config

ZERO_LINE = (0, 0, 0)
ZERO_BLOCK = (0, 0, 0, 0, 0)
S2_LIMIT = 1 << (fp.COEF_W - 1)


class BlockVoided(Exception):
    """A compensated block found no usable record at a sweep's deadline"""

    def __init__(self, sweep, cause):
        super().__init__(f"block voided at sweep {sweep}: {cause}")
        self.sweep = sweep
        self.cause = cause


@dataclass
class Registers:
    rvp: tuple = ZERO_BLOCK
    block_a: tuple = ZERO_BLOCK
    block_b: tuple = ZERO_BLOCK
    block_c: tuple = ZERO_BLOCK
    table_a: np.ndarray = None
    table_b: np.ndarray = None
    table_c: np.ndarray = None
    wrap_line: int = 0
    window_offset: int = None
    log_offset: int = None
    log_gain: int = None
    motion: bool = False

    def resolved(self, cfg):
        n_az, n_range = cfg.n_az, cfg.n_range
        return Registers(
            rvp=tuple(int(w) for w in self.rvp),
            block_a=tuple(int(w) for w in self.block_a),
            block_b=tuple(int(w) for w in self.block_b),
            block_c=tuple(int(w) for w in self.block_c),
            table_a=_table(self.table_a, n_az),
            table_b=_table(self.table_b, n_az),
            table_c=_table(self.table_c, n_range),
            wrap_line=int(self.wrap_line) % n_az,
            window_offset=cfg.window_offset if self.window_offset is None else int(self.window_offset),
            log_offset=cfg.log_offset if self.log_offset is None else int(self.log_offset),
            log_gain=cfg.log_gain if self.log_gain is None else int(self.log_gain),
            motion=bool(self.motion))


def _table(table, lines):
    if table is None:
        return np.zeros((lines, 3), dtype=np.int64)
    table = fp.sign_extend(np.asarray(table, dtype=np.int64), fp.COEF_W)
    if table.shape != (lines, 3):
        raise ValueError(f"coefficient table must be {lines} x 3, got {table.shape}")
    return table


def motion_words(cfg, rvp, records):
    """RVP words of every sweep of a compensated block, [N_A, 5]

    records holds r0, r1 and r2 of each sweep, or None where no record came.
    Sweeps run in order, so the first sweep without a usable record voids
    the block."""
    if records is None:
        raise BlockVoided(0, "missing")
    if len(records) != cfg.n_az:
        raise ValueError(f"records must cover {cfg.n_az} sweeps, got {len(records)}")
    b0, b1, b2, b3, b4 = (int(fp.sign_extend(w, fp.COEF_W)) for w in rvp)
    words = np.zeros((cfg.n_az, 5), dtype=np.int64)
    words[:, 3], words[:, 4] = b3, b4
    for sweep, record in enumerate(records):
        if record is None:
            raise BlockVoided(sweep, "missing")
        r0, r1, r2 = (int(fp.sign_extend(w, fp.COEF_W)) for w in record)

        # s0 and s1 wrap whole cycles, a wrapped s2 would not
        s2 = b2 + r2
        if not -S2_LIMIT <= s2 < S2_LIMIT:
            raise BlockVoided(sweep, "range")
        words[sweep, :3] = ((b0 + r0) & fp.COEF_MASK, (b1 + r1) & fp.COEF_MASK, s2 & fp.COEF_MASK)
    return words


def _rotate(re, im, line_words, block_words, n):
    theta = fp.phase_angles(line_words, block_words, n)
    return fp.cordic_rotate(re, im, theta)


def _store(re, im, shift):
    re, re_clamped = fp.store16(re, shift)
    im, im_clamped = fp.store16(im, shift)
    return re, im, re_clamped | im_clamped


def _count(clamped):
    # count per channel, over lines and samples
    return clamped.reshape(clamped.shape[0], -1).sum(axis=1)


# Capture

def capture(cfg, adc, window_offset=None):
    offset = cfg.window_offset if window_offset is None else window_offset
    adc = np.asarray(adc, dtype=np.int64)
    if adc.shape[-1] != 2 * cfg.sweep_samples:
        raise ValueError(f"sweep must hold {2 * cfg.sweep_samples} ADC samples")
    if not 16 <= offset <= cfg.sweep_samples - cfg.n_range:
        raise ValueError(f"window offset {offset} out of range")
    return fp.downconvert(adc, offset, cfg.n_range)


# Per-sweep range unit, [channel, sweep, time] to bank [channel, sweep, sample]

def range_unit(cfg, re, im, rvp_words):
    """rvp_words is one set of block words, or one set a sweep [N_A, 5]"""
    sat = {}
    m = cfg.range_log2

    # forward transform and centered reorder
    re, im, sat["range_fft"] = fp.fft_r22(re, im, cfg.range_fwd_scale, inverse=False)
    re, im = fp.reorder_centered(re, im)

    # remove residual video phase
    if isinstance(rvp_words, np.ndarray) and rvp_words.ndim == 2:
        block_words = rvp_words
    else:
        block_words = tuple(rvp_words)
    re, im, clamped = _rotate(re, im, ZERO_LINE, block_words, cfg.n_range)
    sat["range_rvp"] = clamped.sum(axis=-1)

    # inverse transform in centered order, bit-reversed time out
    re, im, sat["range_ifft"] = fp.fft_r22(re, im, cfg.range_inv_scale, inverse=True)
    re, im, clamped = _store(re, im, cfg.store_shift)
    sat["range_store"] = clamped.sum(axis=-1)

    # write at sample address bitrev(q)
    index = fp.bitrev_indices(m)
    bank_re = np.empty_like(re)
    bank_im = np.empty_like(im)
    bank_re[..., index] = re
    bank_im[..., index] = im
    return bank_re, bank_im, {k: v.reshape(v.shape[0], -1).sum(axis=1) for k, v in sat.items()}


# Pass 1, azimuth FFT in place

def pass1(cfg, bank_re, bank_im):
    sat = {}

    # read range sample r across sweeps
    re = fp.load18(np.swapaxes(bank_re, -1, -2), cfg.load_shift)
    im = fp.load18(np.swapaxes(bank_im, -1, -2), cfg.load_shift)

    re, im, count = fp.fft_r22(re, im, cfg.az_fwd_scale, inverse=False)
    sat["pass1_fft"] = count.sum(axis=-1)
    re, im, clamped = _store(re, im, cfg.store_shift)
    sat["pass1_store"] = _count(clamped)

    # write position q at line address bitrev(q)
    index = fp.bitrev_indices(cfg.az_log2)
    out_re = np.empty_like(bank_re)
    out_im = np.empty_like(bank_im)
    out_re[..., index, :] = np.swapaxes(re, -1, -2)
    out_im[..., index, :] = np.swapaxes(im, -1, -2)
    return out_re, out_im, sat


# Pass 2, Doppler-line range chain in place

def pass2(cfg, bank_re, bank_im, table_a, block_a, table_b, block_b):
    sat = {}
    n = cfg.n_range
    re = fp.load18(bank_re, cfg.load_shift)
    im = fp.load18(bank_im, cfg.load_shift)

    # Doppler and scaling phase over time q
    re, im, clamped = _rotate(re, im, table_a, tuple(block_a), n)
    sat["pass2_phase"] = _count(clamped)

    re, im, count = fp.fft_r22(re, im, cfg.doppler_scale, inverse=False)
    sat["pass2_fft"] = count.sum(axis=-1)
    re, im = fp.reorder_centered(re, im)

    # residual phase over centered range bins
    re, im, clamped = _rotate(re, im, table_b, tuple(block_b), n)
    sat["pass2_residual"] = _count(clamped)

    re, im, clamped = _store(re, im, cfg.store_shift)
    sat["pass2_store"] = _count(clamped)
    return re, im, sat


# Pass 3, azimuth compression and inverse FFT, [channel, range line, q]

def pass3(cfg, bank_re, bank_im, table_c, block_c, wrap_line):
    sat = {}
    line = (wrap_line + np.arange(cfg.n_az)) % cfg.n_az
    re = fp.load18(np.swapaxes(bank_re[..., line, :], -1, -2), cfg.load_shift)
    im = fp.load18(np.swapaxes(bank_im[..., line, :], -1, -2), cfg.load_shift)

    re, im, clamped = _rotate(re, im, table_c, tuple(block_c), cfg.n_az)
    sat["pass3_phase"] = _count(clamped)

    re, im, count = fp.fft_r22(re, im, cfg.az_inv_scale, inverse=True)
    sat["pass3_ifft"] = count.sum(axis=-1)
    return re, im, sat


# Detection, travel order in, image [channel, pixel line, pixel] out

def detect(cfg, re, im, log_offset, log_gain):
    magnitude = fp.magnitude(re, im)
    magnitude = np.take(magnitude, fp.bitrev_indices(cfg.az_log2), axis=-1)
    look_sum = fp.looks(magnitude)
    return magnitude, look_sum, fp.log_pixels(look_sum, log_offset, log_gain)


UNIT_STAGES = {
    "range": ("range_fft", "range_rvp", "range_ifft", "range_store"),
    "pass1": ("pass1_fft", "pass1_store"),
    "pass2": ("pass2_phase", "pass2_fft", "pass2_residual", "pass2_store"),
    "pass3": ("pass3_phase", "pass3_ifft"),
}


def run(cfg: Config, adc_h, adc_v, registers: Registers, records=None):
    """Focus one block; records are used only when registers.motion is set"""
    regs = registers.resolved(cfg)
    rvp = motion_words(cfg, regs.rvp, records) if regs.motion else regs.rvp
    adc = np.stack((np.asarray(adc_h), np.asarray(adc_v)))
    if adc.shape[1] != cfg.n_az:
        raise ValueError(f"block must hold {cfg.n_az} sweeps")
    out = {"registers": regs, "motion_words": rvp if regs.motion else None}
    sat = {}

    re, im = capture(cfg, adc, regs.window_offset)
    out["capture"] = (re, im)

    re, im, counts = range_unit(cfg, re, im, rvp)
    out["bank0"] = (re, im)
    sat.update(counts)

    re, im, counts = pass1(cfg, re, im)
    out["bank1"] = (re, im)
    sat.update(counts)

    re, im, counts = pass2(cfg, re, im, regs.table_a, regs.block_a, regs.table_b, regs.block_b)
    out["bank2"] = (re, im)
    sat.update(counts)

    re, im, counts = pass3(cfg, re, im, regs.table_c, regs.block_c, regs.wrap_line)
    out["pass3"] = (re, im)
    sat.update(counts)

    magnitude, look_sum, image = detect(cfg, re, im, regs.log_offset, regs.log_gain)
    out["magnitude"] = magnitude
    out["look_sum"] = look_sum
    out["image"] = image

    for unit, stages in UNIT_STAGES.items():
        sat[unit] = sum(sat[s] for s in stages)
    out["saturation"] = sat
    return out
