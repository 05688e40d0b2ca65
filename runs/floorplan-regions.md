# Floorplan regions against the nextpnr placers

The floorplan asks for each bank controller at its corner, capture on the
left, the H engines in the left half and the V engines in the right half, and
a block kept free for the motion-compensation term. Region constraints were
tried five times on the full-size netlist of commit 03720e6 (62,314
TRELLIS_COMB, 48,888 FF). None placed.

| Attempt | Placer | Regions | Outcome |
|---|---|---|---|
| 1 | static | bel lists per unit, catch-all for the rest | strict legalisation still running after 25 min, stopped |
| 2 | static | plain rectangles per unit | same, stopped after 25 min |
| 3 | HeAP | rectangles, carry chains by packed name into the catch-all | `Unable to find legal placement for cell '$nextpnr_CCU2C_1314$CCU2_COMB0'` after 13 min |
| 4 | HeAP | bel lists without the reserved block, renamed cells by neighbour vote, carry chains and their flip-flops in one device-wide region | `Unable to find legal placement for cell 'u_sram.g_bank[0].u_write_queue...'` at the first legalisation |
| 5 | static | as attempt 4 | strict legalisation of 48,854 cells still running after 14 min, stopped |

## Cause

Both placers solve the first placement without regard to regions. In the
unconstrained placement of the third run (seed 1), 13,466 of 19,668 H cells
sat in the right half, 9,525 of 18,783 V cells in the left half, and 2,019 of
2,114 cells of bank A's controller outside its corner rectangle.

The static placer's strict legaliser then searches around each cell's solver
position and grows the search radius by one tile every 10 (r + 1) tries. A
cell 60 tiles from its region needs about 18,000 tries, and tens of thousands
of cells are that far away, so legalisation does not finish. Attempts 1 and 2
also had impossible clusters. The packer renames carry-chain cells
(`$nextpnr_CCU2C_n`) and puts the flip-flop that a carry output feeds into the
chain's cluster, so a prefix rule sent the chain to one region and its
flip-flops to another.

The HeAP legaliser clamps its search radius to half the region's size but
centres it on the solver position. A cell that the solver leaves more than
half a region away from its region can never be placed, and the first
legalisation stops with the error above (attempts 3 and 4).

## What the shipping build does

`flow/floorplan.py` now runs before packing and fills every LUT and
flip-flop site of the reserved block with an empty cell fixed there. Fixed
cells are honoured by the analytic solution and by both legalisers, so the
block stays free at no cost in placement time, and `flow/pnr.sh` checks the
routed design for design cells in the block. The block is 17 columns by 18
rows (2,176 LUT sites). The upgrade needs about 1,506, so it would be 69%
full.

The unit placement is left to the placer. The bank controllers and the
capture unit sit near their pins because their nets pull them there, but
nothing keeps the H and V engines in their halves, and nothing places the
reserved block beside the phase generators, whose distance from it each
routed run reports.
