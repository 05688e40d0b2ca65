"""Top-level test vectors"""

import argparse
import importlib
import importlib.util
import math
import sys
import time
from dataclasses import replace
from pathlib import Path

import numpy as np

from model import chain
from model import fixedpoint as fp
from model.config import CONFIGS

ADC_W = 12
SCALE_FIELDS = ("range_fwd_scale", "range_inv_scale", "doppler_scale",
                "az_fwd_scale", "az_inv_scale")


# Coefficient words

def poly_words(c0, c1, c2):
    # Newton form of c0 + c1*n + c2*n**2 cycles, so s1 = c1 + c2 and s2 = 2*c2
    p0 = round((c0 % 1.0) * 2 ** 40) % (1 << 40)
    p1 = round((((c1 + c2) + 0.5) % 1.0 - 0.5) * 2 ** 40)
    p2 = round(2 * c2 * 2 ** 44)
    if not -(1 << 39) <= p2 < (1 << 39):
        raise ValueError("quadratic term out of range")
    return p0, p1 % (1 << 40), p2 % (1 << 40)


def small_block_words(rng, n, quadratic_cycles):
    # keep every term within a fraction of a cycle over the line
    b2 = round(quadratic_cycles * rng.uniform(-1, 1) * 2 * 2 ** 44 / n ** 2)
    b3 = round(rng.uniform(-0.05, 0.05) * 6 * 2 ** 48 / n ** 3)
    b4 = round(rng.uniform(-0.05, 0.05) * 24 * 2 ** 52 / n ** 4)
    b0 = int(rng.integers(0, 1 << 40))
    b1 = round(rng.uniform(-0.05, 0.05) / n * 2 ** 40)
    return tuple(w % (1 << 40) for w in (b0, b1, b2, b3, b4))


# Synthetic scene

def synthetic_scene(cfg, rng):
    n_az, n_range = cfg.n_az, cfg.n_range
    sweep = np.arange(n_az)[:, None]
    sample = np.arange(2 * cfg.sweep_samples)[None, :]

    # shared Doppler centroid and azimuth rate
    centroid = rng.uniform(-0.25, 0.25)
    aperture = n_az // 2
    rate = rng.choice([-1, 1]) * rng.uniform(0.3, 0.6) / aperture

    adc = []
    targets = int(rng.integers(2, 5))
    bins = rng.choice(np.arange(-n_range // 4, n_range // 4), size=targets, replace=False)
    centers = rng.uniform(aperture // 2, n_az - aperture // 2, size=targets)
    for channel in range(2):
        signal = np.zeros((n_az, 2 * cfg.sweep_samples))
        amplitudes = rng.uniform(0.3, 1.0, size=targets)
        amplitudes *= 1700 / amplitudes.sum()
        for k, center, amplitude in zip(bins, centers, amplitudes):
            offset = sweep - center
            envelope = np.where(np.abs(offset) < aperture / 2,
                                0.5 + 0.5 * np.cos(2 * np.pi * offset / aperture), 0.0)
            azimuth = centroid * sweep + 0.5 * rate * offset ** 2 + rng.uniform()
            tone = 0.25 + k / (2 * n_range)
            signal += amplitude * envelope * np.cos(2 * np.pi * (tone * sample + azimuth))
        signal += rng.normal(0, 2.0, size=signal.shape)
        adc.append(np.clip(np.round(signal), -(1 << (ADC_W - 1)), (1 << (ADC_W - 1)) - 1)
                   .astype(np.int64))

    # Doppler wrap line centers the band on the centroid
    wrap = round(centroid * n_az) - n_az // 2
    wrap_line = wrap % n_az

    # pass 2 undoes the (-1)**n of the range unit, other terms stay small
    a_words = poly_words(0.0, 0.5, 0.0)
    table_a = np.array([a_words] * n_az, dtype=np.int64)
    table_a[:, 2] = (table_a[:, 2] + rng.integers(-64, 64, size=n_az)) % (1 << 40)
    b_words = poly_words(0.0, rng.uniform(-1e-3, 1e-3), 0.0)
    table_b = np.array([b_words] * n_az, dtype=np.int64)
    table_b[:, 2] = (table_b[:, 2] + rng.integers(-64, 64, size=n_az)) % (1 << 40)

    # pass 3 azimuth matched filter, one random constant phase per range line
    center = centroid * n_az - wrap
    c2 = 1.0 / (2 * rate * n_az ** 2)
    table_c = np.array([poly_words(center ** 2 * c2 + rng.uniform(), -2 * center * c2, c2)
                        for _ in range(n_range)], dtype=np.int64)

    registers = chain.Registers(
        rvp=small_block_words(rng, n_range, 1.0),
        block_a=small_block_words(rng, n_range, 0.02),
        block_b=small_block_words(rng, n_range, 0.02),
        block_c=small_block_words(rng, n_az, 0.02),
        table_a=table_a, table_b=table_b, table_c=table_c,
        wrap_line=wrap_line, window_offset=cfg.window_offset)
    return adc[0], adc[1], registers


def coefgen_scene(cfg, rng, motion=None):
    coefgen = importlib.import_module("model.coefgen")
    scene = importlib.import_module("model.scene")
    geometry = scene.geometry_for(cfg)
    lay = scene.layout(cfg, geometry)

    # place beam centers in the middle of the block, across the swath
    low, high = lay.swath()
    duration = cfg.n_az * lay.sweep_period
    targets = []
    for _ in range(int(rng.integers(2, 5))):
        slant = float(rng.uniform(low, high))
        center = float(rng.uniform(0.35, 0.65)) * duration
        targets.append(scene.Target(
            range=slant, time=center - float(lay.beam_offset(slant)),
            amplitude=tuple(float(a) for a in rng.uniform(150, 400, size=2)),
            phase=tuple(float(p) for p in rng.uniform(0, 2 * np.pi, size=2))))
    adc_h, adc_v = scene.simulate(cfg, geometry, targets, seed=int(rng.integers(1 << 31)), motion=motion)

    words = coefgen.coefficients(cfg, geometry)
    registers = chain.Registers(
        rvp=words["rvp"], block_a=words["block_a"], block_b=words["block_b"],
        block_c=words["block_c"], table_a=words["table_a"], table_b=words["table_b"],
        table_c=words["table_c"], wrap_line=words["wrap_line"],
        window_offset=words["window_offset"])
    return adc_h.astype(np.int64), adc_v.astype(np.int64), registers


def block_motion(cfg, rng):
    """Motion at the specification's bounds, in a phase of its own

    The reduced block lasts 0.41 ms, so its period is cut to two blocks to
    let the records change along the block."""
    scene = importlib.import_module("model.scene")
    lay = scene.layout(cfg)
    period = 1.0 if cfg.n_range == CONFIGS["full"].n_range else 4 * lay.block_center
    return scene.Motion(cross_track=-0.010, vertical=0.0035, period=period,
                        phase=float(rng.uniform(0, 2 * np.pi)))


def motion_pattern(text):
    pattern = text.split(",")
    if not pattern or any(item not in ("on", "off") for item in pattern):
        raise argparse.ArgumentTypeError("give on and off, separated by commas")
    return [item == "on" for item in pattern]


def coefgen_ready():
    for name, function in (("model.coefgen", "coefficients"), ("model.scene", "simulate")):
        if importlib.util.find_spec(name) is None:
            return False
        if not hasattr(importlib.import_module(name), function):
            return False
    return True


# Log scale from the look sums

def log_registers(look_sum):
    level = fp.log_value(look_sum)
    low = int(np.percentile(level, 5))
    high = max(int(level.max()), low + 1)
    gain = min(255, max(1, (255 * 16) // (high - low)))
    return min(low, 1023), gain


# Hex writers

def hex_word(value, width):
    digits = (width + 3) // 4
    return f"{int(value) & ((1 << width) - 1):0{digits}x}"


def write_lines(path, lines):
    path.write_text("\n".join(lines) + "\n")


def sram_words(re, im):
    data = ((re.astype(np.int64) & 0xFFFF) << 16) | (im.astype(np.int64) & 0xFFFF)
    parity = np.zeros_like(data)
    for k in range(4):
        byte = (data >> (8 * k)) & 0xFF
        ones = np.zeros_like(byte)
        for bit in range(8):
            ones += (byte >> bit) & 1
        parity |= ((ones & 1) ^ 1) << k
    return (parity << 32) | data


def write_bank(path, re, im):
    words = sram_words(re, im)
    h = words[0].reshape(-1)
    v = words[1].reshape(-1)
    write_lines(path, [f"{a:09x} {b:09x}" for a, b in zip(h.tolist(), v.tolist())])


def packed(words):
    # pack (w0, w1, ...) as {..., w1, w0}, the order of the SystemVerilog structs
    value = 0
    for k, w in enumerate(words):
        value |= (int(w) & fp.COEF_MASK) << (fp.COEF_W * k)
    return hex_word(value, fp.COEF_W * len(words))


def write_block(directory, cfg, adc_h, adc_v, regs, out):
    directory.mkdir(parents=True, exist_ok=True)

    # ADC samples in transmit order
    for name, adc in (("adc_h.hex", adc_h), ("adc_v.hex", adc_v)):
        write_lines(directory / name, [hex_word(x, ADC_W) for x in adc.reshape(-1).tolist()])

    # registers and coefficients
    lines = [f"window_offset {hex_word(regs.window_offset, 12)}",
             f"wrap_line {hex_word(regs.wrap_line, cfg.az_log2)}",
             f"log_offset {hex_word(regs.log_offset, 10)}",
             f"log_gain {hex_word(regs.log_gain, 8)}"]
    for name in ("rvp", "block_a", "block_b", "block_c"):
        lines.append(f"{name} {packed(getattr(regs, name))}")
    write_lines(directory / "registers.txt", lines)
    for name in ("table_a", "table_b", "table_c"):
        write_lines(directory / f"{name}.hex", [packed(row) for row in getattr(regs, name)])

    # banks after each pass, address order
    for name in ("bank0", "bank1", "bank2"):
        write_bank(directory / f"{name}.hex", *out[name])

    # pass 3 output in travel order
    re, im = out["pass3"]
    rows = zip(re[0].reshape(-1).tolist(), im[0].reshape(-1).tolist(),
               re[1].reshape(-1).tolist(), im[1].reshape(-1).tolist())
    write_lines(directory / "pass3.hex",
                [" ".join(hex_word(x, fp.DATA_W) for x in row) for row in rows])

    # images in datagram order
    for channel, name in enumerate(("image_h.hex", "image_v.hex")):
        write_lines(directory / name, [f"{p:02x}" for p in out["image"][channel].reshape(-1).tolist()])

    # saturation counts per stage
    write_lines(directory / "saturation.txt",
                [f"{stage} {int(count[0])} {int(count[1])}"
                 for stage, count in out["saturation"].items()])


def write_motion(directory, cfg, records, enable, out):
    write_lines(directory / "motion.txt", [f"enable {int(enable)}"])
    write_lines(directory / "records.hex", [packed(row) for row in records])
    if enable:
        write_lines(directory / "sums.hex", [packed(row[:3]) for row in out["motion_words"]])


def levels(out):
    lines = []
    for name in ("capture", "bank0", "bank1", "bank2", "pass3"):
        re, im = out[name]
        peak = int(max(np.abs(re).max(), np.abs(im).max()))
        rms = math.sqrt(float(np.mean(re.astype(np.float64) ** 2 + im.astype(np.float64) ** 2)))
        lines.append(f"{name:8s} peak {peak:6d} rms {rms:9.2f}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.vectors")
    parser.add_argument("--config", choices=sorted(CONFIGS), default="reduced")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=1)
    parser.add_argument("--synthetic", action="store_true",
                        help="use the synthetic scene even when model.coefgen is present")
    parser.add_argument("--scales", help="hex schedules in place of the configuration's: "
                        + ",".join(SCALE_FIELDS))
    parser.add_argument("--motion", type=motion_pattern, metavar="on,off,...",
                        help="move the antenna, write the records, and compensate the blocks "
                        "marked on (the pattern repeats over the blocks)")
    args = parser.parse_args(argv)

    cfg = CONFIGS[args.config]
    if args.scales:
        values = [int(v, 16) for v in args.scales.split(",")]
        cfg = replace(cfg, **dict(zip(SCALE_FIELDS, values, strict=True)))
    use_coefgen = not args.synthetic and coefgen_ready()
    source = "coefgen" if use_coefgen else "synthetic"
    if args.motion and not use_coefgen:
        parser.error("--motion needs the point-target scene")
    print(f"vectors: config {args.config}, seed {args.seed}, {args.blocks} block(s), {source} scene"
          + (", motion " + ",".join("on" if on else "off" for on in args.motion) if args.motion else ""))

    args.out.mkdir(parents=True, exist_ok=True)
    config_lines = [f"config {args.config}", f"seed {args.seed}", f"blocks {args.blocks}",
                    f"scene {source}"]
    config_lines += [f"{key} {getattr(cfg, key)}" for key in cfg.__dataclass_fields__]
    if args.motion:
        config_lines.append("motion " + ",".join("on" if on else "off" for on in args.motion))
    write_lines(args.out / "config.txt", config_lines)

    for block in range(args.blocks):
        start = time.time()
        rng = np.random.default_rng([args.seed, block])
        records = None
        if args.motion:
            motion = block_motion(cfg, np.random.default_rng([args.seed, block, 1]))
            adc_h, adc_v, regs = coefgen_scene(cfg, rng, motion)
            coefgen = importlib.import_module("model.coefgen")
            geometry = importlib.import_module("model.scene").geometry_for(cfg)
            records = coefgen.motion_records(cfg, geometry, motion)
            regs.motion = args.motion[block % len(args.motion)]
        else:
            scene = coefgen_scene if use_coefgen else synthetic_scene
            adc_h, adc_v, regs = scene(cfg, rng)

        # set the log scale from the focused block
        out = chain.run(cfg, adc_h, adc_v, regs, records)
        if regs.log_offset is None and regs.log_gain is None:
            offset, gain = log_registers(out["look_sum"])
            out["registers"].log_offset, out["registers"].log_gain = offset, gain
            out["image"] = fp.log_pixels(out["look_sum"], offset, gain)
        regs = out["registers"]

        write_block(args.out / f"block{block}", cfg, adc_h, adc_v, regs, out)
        if records is not None:
            write_motion(args.out / f"block{block}", cfg, records, regs.motion, out)
            print(f"block {block}: motion phase {motion.phase:.3f} rad, compensation "
                  f"{'on' if regs.motion else 'off'}, largest |r2| {int(np.abs(records[:, 2]).max())}")
        print(f"block {block}: wrap line {regs.wrap_line}, log offset {regs.log_offset}, "
              f"gain {regs.log_gain}, {time.time() - start:.1f} s")
        for line in levels(out):
            print("  " + line)
        total = {unit: out["saturation"][unit].tolist() for unit in chain.UNIT_STAGES}
        print(f"  saturations {total}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
