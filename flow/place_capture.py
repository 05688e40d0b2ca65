# Lock the SRAM read capture flops beside their pads
#
# Run by nextpnr-ecp5 with --pre-place. Every flop named read_capture in a
# g_dq scope is bound to the free fabric flop nearest the pad that drives it.
# A capture flop whose driver is not a placed pad stops the run, because an
# unlocked capture flop leaves the read budget unbounded.

import re

CAPTURE = re.compile(r"g_dq\[(\d+)\]\.read_capture")
BEL_XY = re.compile(r"X(\d+)/Y(\d+)/")


def bel_xy(name):
    match = BEL_XY.match(name)
    if not match:
        raise RuntimeError(f"place_capture: cannot read the location of {name}")
    return int(match.group(1)), int(match.group(2))


# find the capture flops and their pads
captures = []
taken = set()
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and "BEL" in cell.attrs:
        taken.add(str(cell.attrs["BEL"]))
    if cell.type != "TRELLIS_FF" or not CAPTURE.search(name):
        continue
    driver = None
    for port in ("M", "DI"):
        if port in cell.ports and cell.ports[port].net is not None:
            driver = cell.ports[port].net.driver.cell
            break
    if driver is None or driver.type != "TRELLIS_IO" or "BEL" not in driver.attrs:
        raise RuntimeError(f"place_capture: {name} is not driven by a placed pad")
    captures.append((name, cell, bel_xy(str(driver.attrs["BEL"]))))

if not captures:
    raise RuntimeError("place_capture: no read_capture flop found")

# fabric flops within reach of any pad
pads = {xy for _, _, xy in captures}
candidates = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) != "TRELLIS_FF":
        continue
    x, y = bel_xy(bel)
    if any(abs(x - px) + abs(y - py) <= 8 for px, py in pads):
        candidates.append((x, y, bel))

# bind each flop to the nearest free one
moved = 0
for name, cell, (px, py) in sorted(captures, key=lambda c: c[2]):
    best = min((abs(x - px) + abs(y - py), bel) for x, y, bel in candidates if bel not in taken)
    cell.setAttr("BEL", best[1])
    taken.add(best[1])
    moved = max(moved, best[0])

print(f"place_capture: {len(captures)} capture flops locked, farthest {moved} tiles from its pad")
