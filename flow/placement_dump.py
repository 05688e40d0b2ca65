# Cell locations of a placed design, run by nextpnr

import os

path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{loc.x},{loc.y},{cell.type},{name}\n")
print(f"placement: wrote {path}")
