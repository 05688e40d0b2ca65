# Floorplan, run by nextpnr before placement and again on the routed design

import os
import re

# The grid is 126 columns by 95 rows, row 0 at the top edge. The reserved
# block lies at the bottom center, between the H and V engines, and stays
# free for the motion-compensation term of the phase generators.
RESERVED = (55, 83, 71, 94)
if os.environ.get("FLOORPLAN_RESERVED"):
    RESERVED = tuple(int(v) for v in os.environ["FLOORPLAN_RESERVED"].split(","))

# logic sites that the reserved block keeps free, and those that hold a
# placeholder (a distributed-RAM write port needs the slice's LUTs, so
# holding the LUTs keeps it free too)
KEPT_FREE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
HELD = ("TRELLIS_COMB", "TRELLIS_FF")
PLACEHOLDER = "$floorplan_reserved_"


def items(sequence):
    found = []
    iterator = iter(sequence)
    while True:
        try:
            found.append(next(iterator))
        except StopIteration:
            return found


def reserved(x, y):
    return RESERVED[0] <= x <= RESERVED[2] and RESERVED[1] <= y <= RESERVED[3]


def reserve(ctx):
    """Fill every logic site of the reserved block with an empty cell fixed there"""
    # Both placers spread their first solution without looking at regions, so
    # region constraints leave cells far outside their region for the
    # legaliser. A fixed empty cell on every site keeps the block free
    # instead, and the analytic placer sees the block as full from the start.
    # The cells are made before packing, so that the packer gives them the
    # same form as the design's own.
    count = {kind: 0 for kind in HELD}
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        kind = ctx.getBelType(bel)
        if kind not in HELD or not reserved(loc.x, loc.y):
            continue
        name = f"{PLACEHOLDER}{kind}_{count[kind]}"
        if kind == "TRELLIS_COMB":
            cell = ctx.createCell(name, "LUT4")
            cell.setParam("INIT", "0000000000000000")
        else:
            cell = ctx.createCell(name, "TRELLIS_FF")
        cell.setAttr("BEL", ctx.getBelName(bel) if hasattr(ctx, "getBelName") else str(bel))
        count[kind] += 1
    tiles = (RESERVED[2] - RESERVED[0] + 1) * (RESERVED[3] - RESERVED[1] + 1)
    print(f"floorplan: columns {RESERVED[0]} to {RESERVED[2]}, rows {RESERVED[1]} to {RESERVED[3]} "
          f"({tiles} tiles) kept free: " + ", ".join(f"{n} {kind}" for kind, n in count.items()))
    if count["TRELLIS_COMB"] == 0:
        raise SystemExit("floorplan: no logic site found in the reserved block")


def check(ctx):
    """On the routed design, no cell of the design sits in the reserved block"""
    intruders = []
    placeholders = 0
    rotators = {}
    for name, cell in items(ctx.cells):
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        rotator = re.match(r"(.*\.(phase_[abc]|rvp))\.", name)
        if rotator:
            rotators.setdefault(rotator.group(1), []).append((loc.x, loc.y))
        if not reserved(loc.x, loc.y):
            continue
        if name.startswith(PLACEHOLDER):
            placeholders += 1
        elif cell.type in KEPT_FREE:
            intruders.append(f"{name} ({cell.type}) at ({loc.x}, {loc.y})")
    lines = [f"placeholders in the reserved block: {placeholders}",
             f"design cells in the reserved block: {len(intruders)}"]
    lines += intruders[:20]

    # where the phase generators ended up, against the block
    for rotator, locs in sorted(rotators.items()):
        x = sum(l[0] for l in locs) / len(locs)
        y = sum(l[1] for l in locs) / len(locs)
        dx = max(RESERVED[0] - x, 0, x - RESERVED[2])
        dy = max(RESERVED[1] - y, 0, y - RESERVED[3])
        lines.append(f"phase generator {rotator}: {len(locs)} cells, centre ({x:.0f}, {y:.0f}), "
                     f"{dx + dy:.0f} tiles from the block")
    ok = placeholders > 0 and not intruders
    lines.append("floorplan " + ("PASS" if ok else "FAIL"))
    text = "\n".join(lines) + "\n"
    report = os.environ.get("FLOORPLAN_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    print(text)
    if not ok:
        raise SystemExit("floorplan check failed")


if os.environ.get("FLOORPLAN_MODE", "reserve") == "check":
    check(ctx)
else:
    reserve(ctx)
