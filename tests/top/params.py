#!/usr/bin/env python3
"""Top-level parameters of a configuration, for the tool command lines"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model.config import CONFIGS  # noqa: E402

NAMES = [("RANGE_LOG2", "range_log2"), ("AZ_LOG2", "az_log2"), ("SWEEP_SAMPLES", "sweep_samples"),
         ("RANGE_FWD_SCALE", "range_fwd_scale"), ("RANGE_INV_SCALE", "range_inv_scale"),
         ("DOPPLER_SCALE", "doppler_scale"), ("AZ_FWD_SCALE", "az_fwd_scale"),
         ("AZ_INV_SCALE", "az_inv_scale"), ("STORE_SHIFT", "store_shift"), ("LOAD_SHIFT", "load_shift")]


def main():
    config = CONFIGS[sys.argv[1]]
    style = sys.argv[2] if len(sys.argv) > 2 else "--verilator"
    pairs = [(name, getattr(config, field)) for name, field in NAMES]
    if style == "--yosys":
        print(" ".join(f"-G {name}={value}" for name, value in pairs))
    else:
        print(" ".join(f"-G{name}={value}" for name, value in pairs))


if __name__ == "__main__":
    main()
