#!/usr/bin/env python3
"""Test vectors for phase_rotator"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import fixedpoint as fx  # noqa: E402

COEF_MASK = (1 << 40) - 1


def random_word(rng, kind):
    if kind == "full":
        return int(rng.integers(0, 1 << 40))
    if kind == "small":
        return int(rng.integers(-(1 << 20), 1 << 20)) & COEF_MASK
    if kind == "edge":
        return int(rng.choice([0, 1, COEF_MASK, 1 << 39, (1 << 39) - 1]))
    return 0


def word_kind(rng):
    return rng.choice(["full", "small", "edge", "zero"], p=[0.6, 0.25, 0.1, 0.05])


def planted(name, line_words, block_words):
    # deliberately wrong expectations, used to see each check fail
    p0, p1, p2 = line_words
    b0, b1, b2, b3, b4 = block_words
    if name == "p2":
        p2 = (p2 + 1) & COEF_MASK
    elif name == "b4":
        b4 = (b4 + 1) & COEF_MASK
    return (p0, p1, p2), (b0, b1, b2, b3, b4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--channels", type=int, default=1)
    parser.add_argument("--blocks", type=int, default=3)
    parser.add_argument("--lines", type=int, default=6)
    parser.add_argument("--min-pairs", type=int, default=1)
    parser.add_argument("--max-pairs", type=int, default=40)
    parser.add_argument("--aborts", type=int, default=0)
    parser.add_argument("--plant", default="")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)
    aborted = set(rng.choice(np.arange(args.blocks), size=args.aborts, replace=False).tolist())

    blocks, lines, samples, expect = [], [], [], []
    seq = 0
    for block in range(args.blocks):
        block_words = tuple(random_word(rng, word_kind(rng)) for _ in range(5))
        blocks.append(block_words)
        abort_line = int(rng.integers(0, args.lines)) if block in aborted else -1
        for line in range(args.lines):
            pairs = int(rng.integers(args.min_pairs, args.max_pairs + 1))
            line_words = tuple(random_word(rng, word_kind(rng)) for _ in range(3))
            abort_after = -1
            stale = 0
            if line == abort_line:
                abort_after = int(rng.integers(0, pairs * args.channels + 1))
                stale = int(rng.integers(0, 8))
            lines.append((block, block % 4, line, line == 0, line == args.lines - 1,
                          pairs, line_words, abort_after, stale))

            # full-scale data, corners included
            count = pairs * args.channels
            re = rng.integers(-(1 << 17), 1 << 17, count)
            im = rng.integers(-(1 << 17), 1 << 17, count)
            corner = rng.random(count) < 0.05
            re[corner] = rng.choice([-(1 << 17), (1 << 17) - 1], corner.sum())
            im[corner] = rng.choice([-(1 << 17), (1 << 17) - 1], corner.sum())

            model_line, model_block = planted(args.plant, line_words, block_words)
            angles = fx.phase_angles(model_line, model_block, pairs)
            theta = np.repeat(angles, args.channels)
            if args.plant == "angle":
                theta = theta + 1
            out_re, out_im, clamped = fx.cordic_rotate(re, im, theta)
            for k in range(count):
                samples.append((int(re[k]), int(im[k])))
                expect.append((seq, block, int(out_re[k]), int(out_im[k]), int(clamped[k])))
                seq += 1

    mask18 = (1 << 18) - 1
    with open(os.path.join(args.out, "blocks.txt"), "w") as f:
        for words in blocks:
            f.write(" ".join(f"{w:010x}" for w in words) + "\n")
    with open(os.path.join(args.out, "lines.txt"), "w") as f:
        for block, tag, line, sob, eob, pairs, words, abort_after, stale in lines:
            f.write(f"{block} {tag} {line} {int(sob)} {int(eob)} {pairs} "
                    + " ".join(f"{w:010x}" for w in words) + f" {abort_after} {stale}\n")
    with open(os.path.join(args.out, "samples.txt"), "w") as f:
        for re, im in samples:
            f.write(f"{re & mask18:05x} {im & mask18:05x}\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as f:
        for seq, block, re, im, clamped in expect:
            f.write(f"{seq} {block} {re & mask18:05x} {im & mask18:05x} {clamped}\n")
    print(f"  {len(lines)} lines, {len(samples)} samples, "
          f"{sum(e[4] for e in expect)} saturated, aborted blocks {sorted(aborted)}")


if __name__ == "__main__":
    main()
