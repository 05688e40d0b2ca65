#!/usr/bin/env python3
"""Open unused carry chain ends in a synthesized netlist"""

# nextpnr gives every CCU2C chain whose carry-in is tied to a constant an
# extra feed-in cell, and every chain whose last carry-out is connected an
# extra feed-out cell, even when nothing reads that carry-out. Each costs two
# LUT sites. This step disconnects
#   * a carry-out that no cell or port reads, and
#   * a constant carry-in of a chain whose first sum is unread and whose
#     first half either never propagates or has its propagate and generate
#     terms on separate INIT bits. The half is then set never to propagate
#     and to generate the carry-out that the constant carry-in gave, so the
#     carry-out no longer depends on the carry-in.
# A port is opened by tying it to x, which nextpnr reads as unconnected.
# The edits leave every read signal unchanged, which the step checks for
# each cell by enumerating the inputs of the first half.

import argparse
import itertools
import json
import sys
from collections import Counter


def fail(message):
    print(f"carry_ends: {message}", file=sys.stderr)
    sys.exit(1)


def init_bits(value):
    """INIT parameter as a list of 16 bits, index {d, c, b, a}"""
    if isinstance(value, int):
        text = format(value, "016b")
    elif isinstance(value, str) and len(value) >= 16 and set(value) <= {"0", "1"} \
            and "1" not in value[:-16]:
        text = value[-16:]
    else:
        fail(f"unparsed INIT value {value!r}")
    return [int(bit) for bit in reversed(text)]


def input_choices(cell):
    """Values each input of the first half can take, in the order a, b, c, d"""
    choices = []
    for port in ("A0", "B0", "C0", "D0"):
        bits = cell["connections"].get(port, [])
        if bits and bits[0] in ("0", "1"):
            choices.append((int(bits[0]),))
        else:
            choices.append((0, 1))
    return choices


def blocked_first_half(cell, carry_in):
    """INIT0 whose first half never propagates and carries out as before, or None

    The half propagates with the LUT4 term at index {d, c, b, a} and generates
    with INIT0[{b, a}]. When no reachable propagate index falls among the
    generate indices, the propagate terms are cleared and each generate term
    takes the carry-out that the constant carry-in gave."""
    init = init_bits(cell["parameters"].get("INIT0"))
    choices = input_choices(cell)
    reachable = list(itertools.product(*choices))
    if all(init[(d << 3) | (c << 2) | (b << 1) | a] == 0 for a, b, c, d in reachable):
        return init
    if any((d << 3) | (c << 2) < 4 for a, b, c, d in reachable):
        return None
    carry_out = {}
    for a, b, c, d in reachable:
        propagate = init[(d << 3) | (c << 2) | (b << 1) | a]
        carry_out[(a, b)] = carry_in if propagate else init[(b << 1) | a]
    blocked = list(init)
    for a, b, c, d in reachable:
        blocked[(d << 3) | (c << 2) | (b << 1) | a] = 0
        blocked[(b << 1) | a] = carry_out[(a, b)]
    # check the rewritten half against the original
    for a, b, c, d in reachable:
        index = (d << 3) | (c << 2) | (b << 1) | a
        old = carry_in if init[index] else init[(b << 1) | a]
        new = blocked[(b << 1) | a] if not blocked[index] else None
        if new != old:
            fail("rewritten first half differs from the original")
    return blocked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place")
    parser.add_argument("--top", default=None, help="module name, the marked top if omitted")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"cannot read {args.netlist}: {error}")

    modules = design.get("modules", {})
    marked = [key for key, value in modules.items()
              if int(str(value.get("attributes", {}).get("top", "0")), 2)]
    if args.top is None and len(marked) != 1:
        fail(f"expected one top module, found {len(marked)}; give --top")
    name = args.top or marked[0]
    if name not in modules:
        fail(f"module {name} not in the netlist")
    module = modules[name]
    cells = module.get("cells", {})

    # count the readers of every net bit
    readers = Counter()
    for cell in cells.values():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell of type {cell.get('type')} has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                for bit in bits:
                    readers[bit] += 1
    for port in module.get("ports", {}).values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit] += 1

    carries = [cell for cell in cells.values() if cell["type"] == "CCU2C"]
    if not carries:
        fail("no CCU2C cell in the netlist")

    # open unread carry-outs
    outputs = 0
    for cell in carries:
        bits = cell["connections"].get("COUT", [])
        if bits and not isinstance(bits[0], str) and readers[bits[0]] == 0:
            cell["connections"]["COUT"] = ["x"]
            outputs += 1

    # open constant carry-ins that no read signal depends on
    inputs = 0
    for cell in carries:
        bits = cell["connections"].get("CIN", [])
        if not bits or bits[0] not in ("0", "1"):
            continue
        if cell["parameters"].get("INJECT1_0", "NO") != "NO":
            continue
        sum_bits = cell["connections"].get("S0", [])
        if sum_bits and not isinstance(sum_bits[0], str) and readers[sum_bits[0]]:
            continue
        blocked = blocked_first_half(cell, int(bits[0]))
        if blocked is not None:
            cell["parameters"]["INIT0"] = "".join(str(bit) for bit in reversed(blocked))
            cell["connections"]["CIN"] = ["x"]
            inputs += 1

    with open(args.netlist, "w") as handle:
        json.dump(design, handle)
    print(f"carry_ends: {len(carries)} CCU2C, {outputs} unread carry-outs and "
          f"{inputs} constant carry-ins opened")


if __name__ == "__main__":
    main()
