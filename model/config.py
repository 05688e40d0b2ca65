"""Focuser configurations"""

from dataclasses import dataclass, replace


@dataclass(frozen=True)
class Config:
    range_log2: int = 11
    az_log2: int = 10
    sweep_samples: int = 2500
    window_offset: int = 16

    # scaling schedules, bit s set halves the outputs of stage s
    range_fwd_scale: int = 0x7FC
    range_inv_scale: int = 0x000
    doppler_scale: int = 0x7FE
    az_fwd_scale: int = 0x01F
    az_inv_scale: int = 0x3FC

    store_shift: int = 2
    load_shift: int = 2

    log_offset: int = 64
    log_gain: int = 7

    @property
    def n_range(self):
        return 1 << self.range_log2

    @property
    def n_az(self):
        return 1 << self.az_log2


FULL = Config()
REDUCED = replace(FULL, range_log2=7, az_log2=6, sweep_samples=160,
                  range_fwd_scale=0x7C, range_inv_scale=0x00,
                  doppler_scale=0x7E, az_fwd_scale=0x07, az_inv_scale=0x38)

CONFIGS = {"full": FULL, "reduced": REDUCED}
