# Floorplan regions, run by nextpnr before placement

# The grid is 126 columns by 95 rows, row 0 at the top edge. Every region is a
# plain rectangle, and none of them covers the reserved block at the bottom
# center, which stays free for the motion-compensation term of the phase
# generators.
RESERVED = (56, 80, 70, 95)

# instance prefix, region (x0, y0, x1, y1), first match wins
UNITS = [
    ("u_sram.g_bank[0].", (0, 0, 34, 34)),
    ("u_sram.g_bank[1].", (92, 0, 126, 34)),
    ("u_capture.", (0, 30, 30, 75)),
    ("g_channel[0].", (0, 0, 55, 95)),
    ("g_channel[1].", (71, 0, 126, 95)),
    ("u_range.", (20, 0, 106, 79)),
    ("", (0, 0, 126, 79)),
]

# cells that stay where the packer or the pins put them
FIXED = {"TRELLIS_IO", "EHXPLLL", "IOLOGIC", "SIOLOGIC", "DCCA", "ECLKSYNCB", "CLKDIVF",
         "TRELLIS_ECLKBUF", "USRMCLK", "DCSC", "ECLKBRIDGECS"}


def overlaps(a, b):
    return not (a[2] < b[0] or b[2] < a[0] or a[3] < b[1] or b[3] < a[1])


# create the regions
for index, (prefix, box) in enumerate(UNITS):
    assert not overlaps(box, RESERVED), f"region {prefix or 'rest'} covers the reserved block"
    ctx.createRectangularRegion(f"region_{index}", *box)

# constrain every movable cell
counts = [0] * len(UNITS)
for cell_name, cell in ctx.cells:
    if cell.type in FIXED:
        continue
    index = next(i for i, (prefix, _) in enumerate(UNITS) if cell_name.startswith(prefix))
    ctx.constrainCellToRegion(cell_name, f"region_{index}")
    counts[index] += 1

for (prefix, box), count in zip(UNITS, counts):
    print(f"floorplan: {count} cells in {prefix or 'the rest'} {box}")
print(f"floorplan: columns {RESERVED[0]} to {RESERVED[2]}, rows {RESERVED[1]} to {RESERVED[3]} kept free")
