Floorplan
=========

The floorplan keeps a block of the device free for the motion-compensation
upgrade and leaves the rest of the placement to nextpnr. The block lies at
the bottom center, between the halves in which the H and V engines are meant
to sit. ``flow/floorplan.py`` runs as a pre-pack script in every
place-and-route run of ``flow/pnr.sh``, and again on the routed design as a
check.

Reserved block
--------------

The device grid runs from column 0 to 125 and from row 0 (top edge) to row
94. The reserved block covers columns 55 to 71 and rows 83 to 94, both
inclusive, 204 tiles in all.

================================ ===========
Sites in the block               Count
================================ ===========
LUT4 (``TRELLIS_COMB``)          1,496
flip-flops (``TRELLIS_FF``)      1,496
distributed-RAM write ports      kept free with their LUTs
block RAM and multiplier sites   not reserved
================================ ===========

Before packing, the script creates an empty LUT and an empty flip-flop for
every logic site of the block and fixes each to its site. Both placers treat
fixed cells as occupied from their first analytic solution on, so the block
stays free without region constraints. After routing, the check mode
(``FLOORPLAN_MODE=check``) fails if any design cell sits in the block or if
no placeholder is found, and reports the distance of each phase generator's
centre from the block. The check was seen to fail on a routed design with
the block moved over its logic (``FLOORPLAN_RESERVED``).

The upgrade adds a range-dependent term to the phase generators, which grows
them by a tenth at most. The seven phase rotators, with their output FIFOs,
pack to 13,263 ``TRELLIS_COMB`` cells in the netlist of commit 8e2e8b0, so the
upgrade needs about 1,326 LUT sites, 89% of the block. The block was 18 rows
(2,176 sites) while the rotators packed to 15,057 LUT4, before the carry chain
ends were opened; it was cut to 12 rows to give that room back to the
placement. The term is one more forward-difference
accumulator chain ahead of each rotator's CORDIC and needs no multiplier, so
the block holds no multiplier site.

Unit placement
--------------

The architecture asks for each bank controller at its corner, the capture
unit on the left edge, the H engines in the left half and the V engines in
the right half. None of this is constrained in the shipping build. Five
attempts with region constraints did not place, and the run record
``runs/floorplan-regions.md`` gives them with their cause: both placers
solve the first placement without regard to regions, the static placer's
legaliser does not finish when tens of thousands of cells start far from
their region, and the HeAP legaliser cannot reach a region more than half its
size from the solver position.

The bank controllers and the capture unit are pulled to their pins by their
own nets. The capture unit's six multipliers are the exception, because the
placer put one of them across the device on seed 1 of the netlist of commit
9d310e4 (capture clock 70.9 MHz), so ``flow/place_capture.py`` binds them to
the free multiplier sites nearest the ADC data pads before placement. The engines are not, and in the unconstrained placement of the
third full-design run about half of each channel's cells sat in the other
half. The reserved block is therefore beside the phase generators only in
the sense that every routed run reports their distance from it.
