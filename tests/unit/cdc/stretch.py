# Pull one crossing apart across the device

import os
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path.cwd() / "scripts"))
import cdc_check  # noqa: E402

# Move one first synchronizer stage to the far corner. The source stays where
# the placer puts it, because a register packed with its LUT cannot be moved alone.
analysis = cdc_check.analyse(os.environ["CDC_NETLIST"], os.environ.get("CDC_LPF"))
target = os.environ.get("CDC_STRETCH", "u_fifo.u_wr_gray")
group = next(g for g in analysis.groups if g["instance"] == target)
bit = group["bits"][0]

ctx.createRectangularRegion("stretch_destination", 116, 86, 122, 92)  # noqa: F821
ctx.constrainCellToRegion(bit["destination"], "stretch_destination")  # noqa: F821
print(f"stretched {bit['source']} -> {bit['destination']}")
