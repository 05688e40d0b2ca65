# Pull a read capture FIFO group's RAM away from its pads

import re

# Hold one group's RAM cells in the far corner, and keep its capture flops
# and output registers near the pads, so both the write side and the read
# path cross the device.
ctx.createRectangularRegion("stretch_ram", 116, 86, 122, 92)  # noqa: F821
ctx.createRectangularRegion("stretch_pads", 2, 2, 12, 12)  # noqa: F821
moved = 0
for name, cell in ctx.cells:  # noqa: F821
    if re.search(r"u_read_fifo\.g_group\[0\]\.mem", name):
        ctx.constrainCellToRegion(name, "stretch_ram")  # noqa: F821
        moved += 1
    elif re.search(r"g_dq\[[0-3]\]\.read_capture|u_read_fifo\.g_group\[0\]\.out_data", name) and \
            cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "stretch_pads")  # noqa: F821
print(f"stretched {moved} RAM cells of u_read_fifo.g_group[0]")
