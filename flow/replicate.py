#!/usr/bin/env python3
"""Replicate processing-clock flops whose loads span several units"""

# A flop that drives logic in several units, such as the pass number or an
# abort, is placed by nextpnr somewhere between them, and every unit but one
# then sees a route across the device. This step gives each unit that takes
# enough of the loads its own copy of the flop, with the same inputs and
# parameters, so the copies hold the same value on every clock. Only flops
# of one clock whose loads are all on that clock or combinational are
# copied, so no crossing changes.

import argparse
import json
import sys
from collections import Counter, defaultdict

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"}
COMBINATIONAL = {"LUT4", "CCU2C"}
CLOCK_PORTS = {"TRELLIS_FF": "CLK", "DP16KD": "CLKA", "MULT18X18D": "CLK0", "TRELLIS_DPR16X4": "WCK"}


def fail(message):
    print(f"replicate: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(name):
    """Top-level unit of a cell, with the channel for the per-channel units"""
    parts = name.lstrip("$").split(".")
    if len(parts) == 1:
        return "top"
    if parts[0].startswith("g_channel[") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    parser.add_argument("--top", required=True, help="top module name")
    parser.add_argument("--clock", required=True, help="clock net name whose flops are copied")
    parser.add_argument("--min-loads", type=int, default=48, help="least loads of a flop to copy")
    parser.add_argument("--min-group", type=int, default=8, help="least loads of a unit to get a copy")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"module {args.top} not in the netlist")
    cells = module["cells"]
    clock = module.get("netnames", {}).get(args.clock)
    if clock is None or len(clock["bits"]) != 1:
        fail(f"clock net {args.clock} not found")
    clock_bit = clock["bits"][0]

    # readers of every bit
    readers = defaultdict(list)
    highest = 0
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} has no port directions")
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, int):
                    highest = max(highest, bit)
                    if directions.get(port) != "output":
                        readers[bit].append((name, port))
    port_bits = {bit for port in module["ports"].values() for bit in port["bits"]}

    copies = 0
    flops = 0
    for name in list(cells):
        cell = cells[name]
        if cell["type"] != "TRELLIS_FF" or cell["connections"].get("CLK") != [clock_bit]:
            continue
        if "1" in str(cell.get("attributes", {}).get("keep", "0")):
            continue
        output = cell["connections"]["Q"][0]
        loads = readers[output]
        if len(loads) < args.min_loads or output in port_bits:
            continue

        # every load on this clock or combinational
        same_clock = True
        for reader, _ in loads:
            kind = cells[reader]["type"]
            if kind in SEQUENTIAL:
                clock_port = CLOCK_PORTS[kind]
                if cells[reader]["connections"].get(clock_port) != [clock_bit]:
                    same_clock = False
            elif kind not in COMBINATIONAL:
                same_clock = False
        if not same_clock:
            continue

        # Loads in the flop's own unit, or in the unit with the most loads
        # when it has none there, stay on it. Every other unit with enough
        # loads gets a copy, which the placer can put beside them.
        home = unit_of(name)
        groups = defaultdict(list)
        for load in loads:
            groups[unit_of(load[0])].append(load)
        if home not in groups:
            home = max(groups, key=lambda unit: len(groups[unit]))
        split = [(unit, group) for unit, group in sorted(groups.items())
                 if unit != home and len(group) >= args.min_group]
        if not split:
            continue

        flops += 1
        for unit, group in split:
            highest += 1
            copy = json.loads(json.dumps(cell))
            copy["connections"]["Q"] = [highest]
            copy.setdefault("attributes", {})["keep"] = "00000000000000000000000000000001"
            copy_name = f"{name}$copy_{unit}"
            if copy_name in cells:
                fail(f"cell {copy_name} exists already")
            cells[copy_name] = copy
            for reader, port in group:
                bits = cells[reader]["connections"][port]
                cells[reader]["connections"][port] = [highest if bit == output else bit for bit in bits]
            module["netnames"][f"{copy_name}$q"] = {"hide_name": 1, "bits": [highest], "attributes": {}}
            copies += 1

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"replicate: {flops} flops of {args.clock} with loads in several units, {copies} copies made")


if __name__ == "__main__":
    main()
