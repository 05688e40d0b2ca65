#!/usr/bin/env python3
"""Test vectors for detect"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fixedpoint as fx  # noqa: E402

LINE_W = 11


def tag_word(sob, eob, sol, eol, block, line):
    return (sob << 16) | (eob << 15) | (sol << 14) | (eol << 13) | (block << 11) | line


def random_samples(rng, shape):
    # spread the amplitudes over the whole log range
    scale = 2.0 ** rng.uniform(-1, 17.2, shape)
    angle = rng.uniform(0, 2 * np.pi, shape)
    re = np.clip(np.round(scale * np.cos(angle)), -(1 << 17), (1 << 17) - 1).astype(np.int64)
    im = np.clip(np.round(scale * np.sin(angle)), -(1 << 17), (1 << 17) - 1).astype(np.int64)
    corner = rng.random(shape) < 0.02
    re[corner] = rng.choice([-(1 << 17), (1 << 17) - 1, 0], corner.sum())
    im[corner] = rng.choice([-(1 << 17), (1 << 17) - 1, 0], corner.sum())
    zero = rng.random(shape) < 0.01
    re[zero] = 0
    im[zero] = 0
    return re, im


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--az-log2", type=int, default=6)
    parser.add_argument("--blocks", type=int, default=2)
    parser.add_argument("--lines", type=int, default=8)
    parser.add_argument("--aborts", type=int, default=0)
    parser.add_argument("--log-offset", type=int, default=0)
    parser.add_argument("--log-gain", type=int, default=16)
    parser.add_argument("--plant", default="")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    n_az = 1 << args.az_log2
    order = fx.bitrev_indices(args.az_log2)
    aborted = set(rng.choice(np.arange(args.blocks), size=args.aborts, replace=False).tolist())

    line_rows, sample_rows, expect_rows = [], [], []
    for block in range(args.blocks):
        tag = block % 4
        re, im = random_samples(rng, (args.lines, n_az))
        abort_line = int(rng.integers(0, args.lines)) if block in aborted else -1
        for p in range(args.lines):
            abort_after, stale = -1, 0
            if p == abort_line:
                abort_after = int(rng.integers(0, n_az + 1))
                stale = int(rng.integers(0, 12))
            line_rows.append((block, tag, p, int(p == 0), int(p == args.lines - 1), abort_after, stale))
            for q in range(n_az):
                sample_rows.append((int(re[p, order[q]]), int(im[p, order[q]])))

        # model, natural order
        magnitude = fx.magnitude(re, im)
        if args.plant == "magnitude":
            magnitude = magnitude + (magnitude & 1)
        sums = fx.looks(magnitude)
        offset, gain = args.log_offset, args.log_gain
        if args.plant == "gain":
            gain += 1
        pixels = fx.log_pixels(sums, offset, gain)
        if args.plant == "order":
            pixels = pixels[:, fx.bitrev_indices(args.az_log2 - 1)]
        for j in range(args.lines // 2):
            for i in range(n_az // 2):
                word = tag_word(int(j == 0), int(j == args.lines // 2 - 1), int(i == 0),
                                int(i == n_az // 2 - 1), tag, j)
                expect_rows.append((block, word, int(pixels[j, i])))

    mask18 = (1 << 18) - 1
    with open(os.path.join(args.out, "lines.txt"), "w") as f:
        for row in line_rows:
            f.write(" ".join(str(v) for v in row) + "\n")
    with open(os.path.join(args.out, "samples.txt"), "w") as f:
        for re_value, im_value in sample_rows:
            f.write(f"{re_value & mask18:05x} {im_value & mask18:05x}\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as f:
        for block, word, pixel in expect_rows:
            f.write(f"{block} {word:05x} {pixel:02x}\n")
    values = np.array([row[2] for row in expect_rows])
    print(f"  {len(line_rows)} lines, {len(sample_rows)} samples, {len(expect_rows)} pixels "
          f"from {values.min()} to {values.max()}, aborted blocks {sorted(aborted)}")


if __name__ == "__main__":
    main()
