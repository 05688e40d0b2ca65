#!/usr/bin/env python3
"""Phase generator netlist fingerprints"""

import argparse
import collections
import hashlib
import itertools
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
REFERENCE = ROOT / "tests" / "synth" / "phase_reference.json"
BASE_COMMIT = "1c285b7"
PLANTS = ("channels", "shift")


def say(text):
    print(text, flush=True)


def range_rotator_parameters(tree):
    """CHANNELS and USER_W of the range unit's RVP rotator, and the CORDIC side width"""
    unit = (tree / "rtl" / "range" / "range_unit.sv").read_text()
    match = re.search(r"phase_rotator\s*#\(\s*\.CHANNELS\((\d+)\),\s*\.USER_W\((\d+)\)\s*\)\s*rvp\b", unit)
    if not match:
        raise SystemExit("range_unit.sv: no phase_rotator instance rvp with CHANNELS and USER_W")
    package = (tree / "rtl" / "pkg" / "sar_pkg.sv").read_text()
    line_width = re.search(r"localparam int LINE_W\s*=\s*(\d+);", package)
    if not line_width:
        raise SystemExit("sar_pkg.sv: no LINE_W")

    # tag_t holds sob, eob, sol, eol, the 2-bit block tag and the line
    channels, user_width = int(match.group(1)), int(match.group(2))
    side_width = 6 + int(line_width.group(1)) + user_width
    return channels, user_width, side_width


def modules(tree, plant=None):
    channels, user_width, side_width = range_rotator_parameters(tree)
    if plant == "channels":
        channels = 3 - channels
    return {
        "phase_gen": {},
        "cordic_rotate": {"SIDE_W": side_width},
        "phase_rotator": {"CHANNELS": channels, "USER_W": user_width},
    }


def synthesize(tree, top, parameters, out):
    """Yosys netlist of one module, read as flow/synth.tcl reads the design"""
    cells = pathlib.Path(subprocess.check_output(["yosys-config", "--datdir"], text=True).strip()) / "ecp5" / "cells_bb.v"
    sources = ["rtl/pkg/sar_pkg.sv"] + sorted(str(p.relative_to(tree)) for p in (tree / "rtl" / "phase").glob("*.sv"))
    overrides = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    json_path = out / f"{top}.json"
    script = (f"read_slang -D SYNTHESIS -v {cells} -v flow/cells_io_bb.v {' '.join(sources)} --top {top} {overrides}; "
              f"synth_ecp5 -nowidelut -top {top} -json {json_path}")
    run = subprocess.run(["yosys", "-q", "-l", str(out / f"{top}.log"), "-p", script], cwd=tree,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not json_path.exists():
        raise SystemExit(f"synthesis of {top} failed, see {out / (top + '.log')}\n{run.stdout[-2000:]}")
    return json.loads(json_path.read_text())["modules"][top]


def digest(*parts):
    return hashlib.sha256("\x1f".join(str(p) for p in parts).encode()).hexdigest()[:24]


LUT_INPUTS = ("A", "B", "C", "D")
ORDERS = list(itertools.permutations(range(4)))


def lut_table(cell):
    value = cell["parameters"]["INIT"]
    return int(value, 2) if isinstance(value, str) else int(value)


def reordered(table, order):
    """Table of a LUT4 whose input k is the old input order[k]"""
    result = 0
    for index in range(16):
        old = sum(((index >> k) & 1) << order[k] for k in range(4))
        result |= ((table >> old) & 1) << index
    return result


def fingerprint(module):
    """Cell counts and a hash of the netlist with every name and attribute left out

    Cells and nets get labels from their type and parameters, module port
    bits from the port name and index, and each round folds the labels of
    the neighbours in, until the partition stops splitting. ABC orders the
    inputs of a LUT by the names around it, so a LUT4 is taken in the input
    order that gives its smallest table."""
    cells = {name: cell for name, cell in module["cells"].items() if cell["type"] != "$scopeinfo"}
    counts = collections.Counter(cell["type"] for cell in cells.values())

    def label_of(bit, net_label):
        return net_label[bit] if isinstance(bit, int) else f"const {bit}"

    # Give each LUT4 its smallest table over all input orders, and each input
    # the lowest place that it takes in any order giving that table. Inputs
    # that the table lets trade places then share a place.
    luts = {}
    for name, cell in cells.items():
        if cell["type"] == "LUT4":
            choices = [(reordered(lut_table(cell), order), order) for order in ORDERS]
            table = min(choice[0] for choice in choices)
            orders = [order for value, order in choices if value == table]
            places = [(f"I{min(order.index(k) for order in orders)}", 0, cell["connections"][pin][0])
                      for k, pin in enumerate(LUT_INPUTS)]
            luts[name] = (table, places + [("Z", 0, cell["connections"]["Z"][0])])

    def pins(name, cell):
        if name in luts:
            return luts[name]
        return (sorted(cell.get("parameters", {}).items()),
                [(port, index, bit) for port in sorted(cell["connections"])
                 for index, bit in enumerate(cell["connections"][port])])

    # initial labels
    net_label = collections.defaultdict(lambda: "net")
    for port, info in module["ports"].items():
        for index, bit in enumerate(info["bits"]):
            if isinstance(bit, int):
                net_label[bit] = digest(net_label[bit], "port", port, index, info["direction"])
    cell_label = {name: digest(cell["type"], pins(name, cell)[0]) for name, cell in cells.items()}
    nets = sorted({bit for cell in cells.values() for bits in cell["connections"].values()
                   for bit in bits if isinstance(bit, int)} | {b for b in net_label if isinstance(b, int)})

    loads = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, index, bit in pins(name, cell)[1]:
            if isinstance(bit, int):
                loads[bit].append((name, port, index))

    # refine until the number of classes stops growing
    classes = -1
    rounds = 0
    while True:
        cell_label = {name: digest(cell_label[name], sorted((port, index, label_of(bit, net_label))
                                                            for port, index, bit in pins(name, cell)[1]))
                      for name, cell in cells.items()}
        net_label = collections.defaultdict(lambda: "net", {
            bit: digest(net_label[bit], sorted((cell_label[name], port, index) for name, port, index in loads[bit]))
            for bit in nets})
        rounds += 1
        count = len(set(cell_label.values())) + len(set(net_label.values()))
        if count == classes:
            break
        classes = count

    ports = [(port, index, label_of(bit, net_label))
             for port, info in sorted(module["ports"].items()) for index, bit in enumerate(info["bits"])]
    netlist_hash = hashlib.sha256(json.dumps([sorted(cell_label.values()), ports]).encode()).hexdigest()
    return {"cells": dict(sorted(counts.items())), "hash": netlist_hash, "rounds": rounds}


def yosys_version():
    return subprocess.check_output(["yosys", "-V"], text=True).strip()


def fingerprints(tree, out, plant=None, only=None):
    result = {}
    for top, parameters in modules(tree, plant).items():
        if only and top not in only:
            continue
        label = top + "".join(f" {k}={v}" for k, v in parameters.items())
        say(f"synthesizing {label}")
        module = synthesize(tree, top, parameters, out)
        entry = fingerprint(module)
        entry["parameters"] = parameters
        say(f"  {', '.join(f'{n} {t}' for t, n in entry['cells'].items())}; hash {entry['hash'][:16]}")
        result[top] = entry
    return result


def generate(out):
    """Fingerprints of the commit before the upgrade, written as the reference"""
    tree = out / f"tree-{BASE_COMMIT}"
    shutil.rmtree(tree, ignore_errors=True)
    tree.mkdir(parents=True)
    say(f"exporting commit {BASE_COMMIT}")
    archive = subprocess.run(["git", "archive", BASE_COMMIT, "rtl", "flow/cells_io_bb.v"], cwd=ROOT,
                             stdout=subprocess.PIPE, check=True)
    subprocess.run(["tar", "-x", "-C", str(tree)], input=archive.stdout, check=True)
    commit = subprocess.check_output(["git", "rev-parse", BASE_COMMIT], cwd=ROOT, text=True).strip()
    reference = {
        "generated": f"by tests/synth/fingerprint.py --generate from commit {commit}, do not edit",
        "yosys": yosys_version(),
        "modules": fingerprints(tree, out),
    }
    REFERENCE.write_text(json.dumps(reference, indent=1) + "\n")
    say(f"wrote {REFERENCE.relative_to(ROOT)}")


def edited_tree(out, edits):
    """Copy of the sources with text replaced in the generator"""
    tree = out / "tree"
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    (tree / "flow").mkdir()
    shutil.copy(ROOT / "flow" / "cells_io_bb.v", tree / "flow")
    source = tree / "rtl" / "phase" / "phase_gen.sv"
    text = source.read_text()
    for old, new in edits:
        if old not in text:
            raise SystemExit(f"edit not applied: {old}")
        text = text.replace(old, new)
    source.write_text(text)
    return tree


# b1 placed one bit low, which keeps every cell count of the generator
PLANTED = [("place(block_coef.b1, 12)", "place(block_coef.b1, 11)")]

# signals renamed and lines moved, which must leave every hash unchanged
RENAMED = [("state_low", "lower_state"), ("init_carry", "carry_init"),
           ("// Stage 1: lower halves of the initial sums", "\n\n// Stage 1: lower halves of the initial sums")]


def check(out, plant, renamed, only):
    """Fingerprints of this tree against the reference, one line per module"""
    if not REFERENCE.exists():
        say(f"FAIL reference {REFERENCE.relative_to(ROOT)} missing")
        return 1
    reference = json.loads(REFERENCE.read_text())
    failed = 0
    if reference.get("yosys") != yosys_version():
        say(f"FAIL Yosys version: reference made with {reference.get('yosys')}, this run has {yosys_version()}")
        failed += 1
    tree = ROOT
    if plant == "shift" or renamed:
        tree = edited_tree(out, (PLANTED if plant == "shift" else []) + (RENAMED if renamed else []))
    current = fingerprints(tree, out, plant, only)
    for top, entry in current.items():
        expected = reference["modules"].get(top)
        if expected is None:
            say(f"FAIL fingerprint {top}: not in the reference")
            failed += 1
            continue
        differences = []
        if entry["parameters"] != expected["parameters"]:
            differences.append(f"parameters {entry['parameters']} against {expected['parameters']}")
        for cell in sorted(set(entry["cells"]) | set(expected["cells"])):
            if entry["cells"].get(cell, 0) != expected["cells"].get(cell, 0):
                differences.append(f"{cell} {entry['cells'].get(cell, 0)} against {expected['cells'].get(cell, 0)}")
        if entry["hash"] != expected["hash"]:
            differences.append(f"hash {entry['hash'][:16]} against {expected['hash'][:16]}")
        ok = not differences
        failed += not ok
        say(f"{'PASS' if ok else 'FAIL'} fingerprint {top} equal to {BASE_COMMIT}"
            + ("" if ok else ": " + "; ".join(differences)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--generate", action="store_true", help=f"write the reference from commit {BASE_COMMIT}")
    parser.add_argument("--plant", choices=PLANTS, default=os.environ.get("FINGERPRINT_PLANT") or None,
                        help="channels: synthesize the rotator with the other channel count, "
                             "shift: place b1 one bit low in a copy of the generator")
    parser.add_argument("--renamed", action="store_true",
                        help="synthesize a copy of the generator with signals renamed and lines moved")
    parser.add_argument("--modules", nargs="+", choices=("phase_gen", "cordic_rotate", "phase_rotator"),
                        help="check only these modules")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("BUILD_DIR", ROOT / "build" / "synth")) / "fingerprint")
    args = parser.parse_args()
    args.out = args.out.resolve()
    for tool in ("yosys", "yosys-config"):
        if shutil.which(tool) is None:
            say(f"FAIL tool {tool} missing")
            return 1
    if args.generate:
        generate(args.out / "reference")
        return 0
    out = args.out / (args.plant or ("renamed" if args.renamed else "design"))
    out.mkdir(parents=True, exist_ok=True)
    return check(out, args.plant, args.renamed, args.modules)


if __name__ == "__main__":
    sys.exit(main())
