# Floorplan region figures, run by nextpnr before placement

import ast
import os
import sys
from collections import Counter

KINDS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D")


# read the regions of the floorplan script without running it
def literal(tree, name):
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(t, "id", None) == name for t in node.targets):
            return ast.literal_eval(node.value)
    sys.exit(f"floorplan_figures: {name} not found in the floorplan script")


path = os.environ.get("FLOORPLAN_SCRIPT", "flow/floorplan.py")
with open(path) as f:
    tree = ast.parse(f.read())
units = literal(tree, "UNITS")
reserved = literal(tree, "RESERVED")
fixed = literal(tree, "FIXED")


def inside(loc, box):
    return box[0] <= loc.x <= box[2] and box[1] <= loc.y <= box[3]


# count the sites of each kind in every rectangle
boxes = [(prefix or "rest", box) for prefix, box in units] + [("reserved", reserved)]
sites = {name: Counter() for name, _ in boxes}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in KINDS:
        continue
    loc = ctx.getBelLocation(bel)
    for name, box in boxes:
        if inside(loc, box):
            sites[name][kind] += 1

# count the cells that each region would take, first match wins
cells = {name: Counter() for name, _ in boxes}
for cell_name, cell in ctx.cells:
    if cell.type in fixed:
        continue
    index = next(i for i, (prefix, _) in enumerate(units) if cell_name.startswith(prefix))
    cells[boxes[index][0]][cell.type] += 1

print("floorplan_figures: region, box, then cells / sites for " + ", ".join(KINDS))
for name, box in boxes:
    figures = "  ".join(f"{cells[name][k]}/{sites[name][k]}" for k in KINDS)
    print(f"floorplan_figures: {name:20s} {str(box):20s} {figures}")

# Stop nextpnr here, because the figures need only the packed cells.
sys.stdout.flush()
os._exit(0)
