# Floorplan regions, run by nextpnr before placement

# The grid is 126 columns by 95 rows, row 0 at the top edge.
RESERVED = (56, 58, 70, 72)

# instance prefix, region (x0, y0, x1, y1)
UNITS = [
    ("u_sram.g_bank[0].", (0, 0, 34, 34)),
    ("u_sram.g_bank[1].", (92, 0, 126, 34)),
    ("u_capture.", (0, 30, 30, 75)),
    ("g_channel[0].", (0, 0, 66, 95)),
    ("g_channel[1].", (60, 0, 126, 95)),
    ("u_range.", (30, 0, 96, 95)),
]

# cell types that stay where the packer or the pins put them
FIXED = {"TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF",
         "TRELLIS_ECLKBUF", "USRMCLK", "DCSC", "ECLKBRIDGECS"}


def inside(loc, box):
    x0, y0, x1, y1 = box
    return x0 <= loc.x <= x1 and y0 <= loc.y <= y1


# build each region from its rectangle less the reserved one, starting from
# an empty corner tile because a rectangular region takes every bel in it
regions = dict(UNITS)
regions["fabric"] = (0, 0, 126, 95)
for name in regions:
    ctx.createRectangularRegion("region_" + name, 0, 0, 0, 0)

for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    if inside(loc, RESERVED):
        continue
    for name, box in regions.items():
        if inside(loc, box):
            ctx.addBelToRegion("region_" + name, bel)

# constrain each cell to its unit's region, and the rest to the fabric
counts = {name: 0 for name in regions}
for cell_name, cell in ctx.cells:
    if cell.type in FIXED:
        continue
    target = "fabric"
    for prefix, _ in UNITS:
        if cell_name.startswith(prefix):
            target = prefix
            break
    ctx.constrainCellToRegion(cell_name, "region_" + target)
    counts[target] += 1

for name, count in counts.items():
    print(f"floorplan: {count} cells in region {name}")
print(f"floorplan: columns {RESERVED[0]} to {RESERVED[2]}, rows {RESERVED[1]} to {RESERVED[3]} kept free")
