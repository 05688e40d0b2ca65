#!/usr/bin/env python3
"""Motion sum vectors for the RVP rotator"""

import argparse
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, ROOT)

from model import chain, coefgen, config, scene  # noqa: E402
from model import fixedpoint as fx  # noqa: E402

WORD = 40
WORD_MASK = (1 << WORD) - 1
PHASE = 52
PHASE_MASK = (1 << PHASE) - 1
TOP = (1 << (WORD - 1)) - 1
BOTTOM = -(1 << (WORD - 1))


def signed(word):
    word &= WORD_MASK
    return word - (1 << WORD) if word >> (WORD - 1) else word


def saturated(value):
    return min(max(value, BOTTOM), TOP)


def motion_sums(block, record, combine=signed):
    """b0 + r0 and b1 + r1 modulo 2**40, b2 + r2 in 41 bits, which must fit in 40"""
    b0, b1, b2 = (signed(w) for w in block[:3])
    r0, r1, r2 = (signed(w) for w in record)
    s2 = b2 + r2
    if not BOTTOM <= s2 <= TOP:
        raise ValueError(f"s2 sum {s2} does not fit in 40 bits")
    return [combine(b0 + r0), combine(b1 + r1), s2]


def recurrence(words, pairs, p2=0):
    """s0 of the specification's five 52-bit states at every pair, p2 being the line word"""
    b0, b1, b2, b3, b4 = (signed(w) for w in words)
    state = [(b0 << 12) & PHASE_MASK, (b1 << 12) & PHASE_MASK, ((b2 + p2) << 8) & PHASE_MASK,
             (b3 << 4) & PHASE_MASK, b4 & PHASE_MASK]
    s0 = []
    for _ in range(pairs):
        s0.append(state[0])
        state = [(state[0] + state[1]) & PHASE_MASK, (state[1] + state[2]) & PHASE_MASK,
                 (state[2] + state[3]) & PHASE_MASK, (state[3] + state[4]) & PHASE_MASK, state[4]]
    return s0


def record_phase(record, pairs):
    """What the record adds to s0 at centered position q, modulo one cycle"""
    r0, r1, r2 = (signed(w) for w in record)
    return [((r0 << 12) + (r1 << 12) * q + (r2 << 8) * (q * (q - 1) // 2)) & PHASE_MASK for q in range(pairs)]


def realistic_block():
    """Full-size RVP words and records at the motion bounds"""
    cfg = config.FULL
    geometry = scene.geometry_for(cfg)
    rvp = [int(w) & WORD_MASK for w in coefgen.coefficients(cfg, geometry)["rvp"]]
    motion = scene.Motion(cross_track=-0.010, vertical=0.0035, period=1.0, phase=0.0)
    records = coefgen.motion_records(cfg, geometry, motion)
    sums = chain.motion_words(cfg, rvp, [tuple(int(w) for w in r) for r in records])
    sweeps = [0, 1, 2, 511, 1023]
    lines = []
    for sweep in sweeps:
        record = [int(w) & WORD_MASK for w in records[sweep]]
        formed = motion_sums(rvp, record)
        model = [signed(int(w)) for w in sums[sweep, :3]]
        if formed != model:
            raise SystemExit(f"sweep {sweep}: sums {formed} differ from chain.motion_words {model}")
        lines.append((sweep, record))
    return rvp, lines


def edge_blocks(rng):
    """Block words near both ends of the range, with records that cross the wrap"""
    def full():
        return int(rng.integers(0, 1 << WORD))

    high_b2 = (1 << 38) + 12345
    low_b2 = -(1 << 38) - 777
    high = [TOP - 1000, TOP - 3, high_b2, full(), full()]
    low = [BOTTOM + 1000, BOTTOM + 2, low_b2, full(), full()]
    random_r2 = int(rng.integers(-(1 << 36), 1 << 36))
    high_lines = [
        ("s0 wrap up", [5000, 0, 0]),
        ("s1 wrap up", [0, 1 << 20, 0]),
        ("s0 and s1 wrap up", [1 << 38, 1 << 38, random_r2]),
        ("s2 at the top", [0, 0, TOP - high_b2]),
        ("plain", None),
        ("s2 at the top, s0 and s1 wrap up", [TOP, TOP, TOP - high_b2]),
        ("random", [full(), full(), random_r2]),
    ]
    low_lines = [
        ("s0 wrap down", [-5000, 0, 0]),
        ("s1 wrap down", [0, -3, 0]),
        ("s2 at the bottom", [0, 0, BOTTOM - low_b2]),
        ("plain", None),
        ("s2 at the bottom, s0 and s1 wrap down", [BOTTOM, BOTTOM, BOTTOM - low_b2]),
    ]
    return [(high, high_lines), (low, low_lines)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pairs", type=int, default=2048)
    parser.add_argument("--plant", default="")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    os.makedirs(args.out, exist_ok=True)

    # lines as the range unit hands them over, block words or motion sums
    blocks = []
    rvp, realistic = realistic_block()
    blocks.append((rvp, [(f"sweep {sweep} at the motion bounds", sweep, record) for sweep, record in realistic]))
    for words, cases in edge_blocks(rng):
        blocks.append(([w & WORD_MASK for w in words],
                       [(name, sweep, None if record is None else [r & WORD_MASK for r in record])
                        for sweep, (name, record) in enumerate(cases)]))

    lines, samples, angles, expect = [], [], [], []
    wraps = {"s0": 0, "s1": 0, "s2 ends": 0}
    flipped = False
    for number, (block_words, cases) in enumerate(blocks):
        for index, (name, sweep, record) in enumerate(cases):
            loaded = list(block_words)
            expected = list(block_words)
            if record is not None:
                loaded[:3] = [w & WORD_MASK for w in motion_sums(block_words, record)]
                b = [signed(w) for w in block_words[:3]]
                r = [signed(w) for w in record]
                wraps["s0"] += not BOTTOM <= b[0] + r[0] <= TOP
                wraps["s1"] += not BOTTOM <= b[1] + r[1] <= TOP
                wraps["s2 ends"] += b[2] + r[2] in (TOP, BOTTOM)

                # wrap check: the sums give the plain phase plus the record's
                plain = recurrence(block_words, args.pairs)
                added = record_phase(record, args.pairs)
                summed = recurrence(loaded, args.pairs)
                for q in range(args.pairs):
                    if summed[q] != (plain[q] + added[q]) & PHASE_MASK:
                        raise SystemExit(f"{name}: sums and record phase differ at q = {q}")

                # planted expectations
                if args.plant == "saturate":
                    expected[:3] = [w & WORD_MASK for w in motion_sums(block_words, record, saturated)]
                else:
                    expected[:3] = loaded[:3]
                if args.plant == "sum_bit" and name == "s1 wrap up" and not flipped:
                    expected[1] ^= 1 << 20
                    flipped = True
            if args.plant == "b4":
                expected[4] = (expected[4] + 1) & WORD_MASK
            p2 = 1 if args.plant == "p2" else 0

            theta = np.array([s >> (PHASE - fx.ANGLE_W) for s in recurrence(expected, args.pairs, p2)], dtype=np.int64)
            if args.plant == "angle":
                theta = (theta + 1) & ((1 << fx.ANGLE_W) - 1)

            # full-scale samples, corners included, H and V sharing each angle
            count = 2 * args.pairs
            re = rng.integers(-(1 << 17), 1 << 17, count)
            im = rng.integers(-(1 << 17), 1 << 17, count)
            corner = rng.random(count) < 0.05
            re[corner] = rng.choice([-(1 << 17), (1 << 17) - 1], corner.sum())
            im[corner] = rng.choice([-(1 << 17), (1 << 17) - 1], corner.sum())
            out_re, out_im, clamped = fx.cordic_rotate(re, im, np.repeat(theta, 2))

            lines.append((number, number % 4, sweep, index == 0, index == len(cases) - 1, args.pairs, loaded))
            angles.extend(int(a) for a in theta)
            for k in range(count):
                samples.append((int(re[k]), int(im[k])))
                expect.append((int(out_re[k]), int(out_im[k]), int(clamped[k])))
            print(f"  block {number} sweep {sweep}: {name}", flush=True)

    if args.plant == "sum_bit" and not flipped:
        raise SystemExit("planted sum not found")
    if min(wraps.values()) == 0:
        raise SystemExit(f"a required case is missing: {wraps}")

    mask18 = (1 << 18) - 1
    with open(os.path.join(args.out, "lines.txt"), "w") as f:
        for block, tag, sweep, sob, eob, pairs, words in lines:
            f.write(f"{block} {tag} {sweep} {int(sob)} {int(eob)} {pairs} " + " ".join(f"{w:010x}" for w in words) + "\n")
    with open(os.path.join(args.out, "samples.txt"), "w") as f:
        for re, im in samples:
            f.write(f"{re & mask18:05x} {im & mask18:05x}\n")
    with open(os.path.join(args.out, "angles.txt"), "w") as f:
        for angle in angles:
            f.write(f"{angle:05x}\n")
    with open(os.path.join(args.out, "expect.txt"), "w") as f:
        for re, im, clamped in expect:
            f.write(f"{re & mask18:05x} {im & mask18:05x} {clamped}\n")
    print(f"  {len(lines)} lines, {len(angles)} angles, {len(samples)} samples, "
          f"wraps of s0 {wraps['s0']}, of s1 {wraps['s1']}, s2 at an end {wraps['s2 ends']}")


if __name__ == "__main__":
    main()
