#!/usr/bin/env python3
"""Packed cells of the range unit's phase generator instances"""

import argparse
import collections
import json
import re
import sys

# instances with their input and output ports
INSTANCES = {
    "u_range.rvp": (("clk", "rst", "block_coef", "coef_valid", "coef_data", "in_valid", "in_data", "in_tag",
                     "in_user", "out_ready", "abort", "abort_block"),
                    ("coef_ready", "in_ready", "out_valid", "out_data", "out_tag", "out_user", "sat")),
    "u_range.rvp.u_gen": (("clk", "rst", "in_valid", "in_start", "in_step", "line_coef", "block_coef"),
                          ("angle",)),
    "u_range.rvp.u_cordic": (("clk", "in_data", "in_angle", "in_side"),
                             ("out_data", "out_sat", "out_side")),
}
KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
DRIVER = r"(\[\d+\])?_(LUT4_Z|TRELLIS_FF_Q|CCU2C_S[01]|CCU2C_COUT|PFUMX_Z|L6MUX21_Z)"
READER = r"(\[\d+\])?_(LUT4_[ABCD]|TRELLIS_FF_(DI|CE|LSR)|CCU2C_[ABCD][01]|CCU2C_CIN|PFUMX_(ALUT|BLUT|C0)|DP16KD_DI)"


def owner(name, instances):
    """Deepest instance whose path starts the cell name

    Yosys names a cell after a net it drives or reads, and a net that
    crosses an instance boundary often keeps the name of the instance's port.
    A cell named after the driver of an input port or a reader of an output
    port, and every cell named after that one, sits in the parent."""
    candidates = sorted((i for i in instances if name.startswith(i + ".")), key=len, reverse=True)
    for instance in candidates:
        rest = name[len(instance) + 1:]
        inputs, outputs = instances[instance]
        outside = any(re.match(re.escape(port) + DRIVER, rest) for port in inputs) or \
            any(re.match(re.escape(port) + READER, rest) for port in outputs)
        if not outside:
            return instance
    return None


def count(netlist, instances):
    module = next(m for m in netlist["modules"].values() if "cells" in m and len(m["cells"]) > 0)
    cells = module["cells"]

    # named cells by their path, cells that nextpnr made by a net they share
    where = {}
    for name in cells:
        if not name.startswith("$"):
            where[name] = owner(name, instances)
    nets = collections.defaultdict(set)
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    nets[bit].add(name)
    unnamed = [name for name in cells if name.startswith("$")]
    changed = True
    while changed:
        changed = False
        for name in unnamed:
            if name in where:
                continue
            connections = cells[name]["connections"]
            for port in sorted(connections, key=lambda p: (p not in ("FCI", "FCO"), p)):
                for bit in connections[port]:
                    if not isinstance(bit, int):
                        continue
                    known = [where[n] for n in sorted(nets[bit]) if n in where]
                    if known:
                        where[name] = known[0]
                        changed = True
                        break
                if name in where:
                    break

    totals = {instance: collections.Counter() for instance in instances}
    unplaced = collections.Counter()
    for name, cell in cells.items():
        if name not in where:
            unplaced[cell["type"]] += 1
            continue
        instance = where[name]
        while instance is not None:
            totals[instance][cell["type"]] += 1
            parents = [i for i in instances if instance.startswith(i + ".")]
            instance = max(parents, key=len) if parents else None
    return totals, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("packed", help="netlist written by nextpnr-ecp5 --pack-only --write")
    args = parser.parse_args()
    with open(args.packed) as handle:
        netlist = json.load(handle)
    totals, unplaced = count(netlist, INSTANCES)
    print(f"{'instance':<24}" + "".join(f"{kind:>14}" for kind in KINDS))
    for instance in INSTANCES:
        print(f"{instance:<24}" + "".join(f"{totals[instance][kind]:>14}" for kind in KINDS))
    if any(not totals[i]["TRELLIS_COMB"] for i in INSTANCES):
        print("no cells found for an instance")
        return 1
    if unplaced:
        print("cells with no name or named neighbour: " + ", ".join(f"{n} {t}" for t, n in sorted(unplaced.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
