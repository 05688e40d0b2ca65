#!/usr/bin/env python3
"""Record sums of the testbench against the bit-exact model"""

import argparse
import importlib
import sys
from pathlib import Path
from types import SimpleNamespace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", type=Path, help="sum log of tb_motion (SUM_LOG)")
    parser.add_argument("--model-root", type=Path, required=True, help="checkout whose model/ is used")
    args = parser.parse_args()

    # load the model's record arithmetic
    sys.path.insert(0, str(args.model_root))
    try:
        chain = importlib.import_module("model.chain")
    except Exception as error:
        print(f"FAIL model.chain does not import: {error}")
        return 1
    if not hasattr(chain, "motion_words") or not hasattr(chain, "BlockVoided"):
        print(f"FAIL {args.model_root}/model/chain.py has no motion_words, the record sums are not modelled")
        return 1

    # compare every record that reached a deadline
    lines = [line.split() for line in args.log.read_text().splitlines() if line.strip()]
    if not lines:
        print(f"FAIL {args.log} holds no record sums")
        return 1
    cfg = SimpleNamespace(n_az=1)
    bad = used = voided = 0
    for number, fields in enumerate(lines, 1):
        if len(fields) != 10 or fields[9] not in ("used", "range"):
            print(f"FAIL line {number} of {args.log} is not parsed: {' '.join(fields)}")
            return 1
        rvp = [int(word, 16) for word in fields[0:5]]
        record = [int(word, 16) for word in fields[5:8]]
        bench = int(fields[8], 16)
        try:
            words = chain.motion_words(cfg, rvp, [record])
            model = ("used", [int(w) for w in words[0, :3]])
        except chain.BlockVoided:
            model = ("range", None)
        if fields[9] == "used":
            used += 1
            bench_words = [(bench >> (40 * k)) & ((1 << 40) - 1) for k in range(3)]
            ok = model[0] == "used" and model[1] == bench_words
        else:
            voided += 1
            ok = model[0] == "range"
        if not ok:
            bad += 1
            print(f"  line {number}: testbench {fields[9]} {fields[8]}, model {model[0]} "
                  + (" ".join(f"{w:010x}" for w in reversed(model[1])) if model[1] else ""))
    print(f"  {used} sums and {voided} out-of-range records compared with the model, {bad} differ")
    print("PASS model record sums" if bad == 0 else "FAIL model record sums")
    return 0 if bad == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
