Floorplan
=========

The floorplan keeps a block of the device for the motion-compensation unit
(``motion_comp``, instance ``u_motion`` of the top level) and leaves the
rest of the placement to nextpnr. The block lies at the bottom center,
between the halves in which the H and V engines are meant to sit, and the
unit's queue RAM sits on the block RAM row just above it. ``flow/pnr.sh``
runs ``flow/floorplan.py`` in every place-and-route run, first in a short
plan pass and then before packing and before placement, and runs it again on
the routed design as a check. It also plans the multiplier and block RAM
sites of each seed on a first placement of that seed (see Multiplier and
block RAM sites below).

Reserved block
--------------

The device grid runs from column 0 to 125 and from row 0 (top edge) to row
94. The reserved block covers columns 55 to 71 and rows 83 to 94, both
inclusive, 204 tiles in all, 187 of them logic tiles.

================================ ===========
Sites in the block               Count
================================ ===========
LUT4 (``TRELLIS_COMB``)          1,496
flip-flops (``TRELLIS_FF``)      1,496
distributed-RAM write ports      kept free with their LUTs
block RAM and multiplier sites   not in the block
================================ ===========

Every logic site of the block holds either a cell of the unit or a
placeholder, an empty LUT or flip-flop fixed to its site. Both placers treat
fixed cells as occupied from their first analytic solution on, so the block
stays closed to the rest of the design without region constraints (see
Unit placement below for why those were not used).

The unit must stay within a tenth of the phase generators, which packed to
13,263 ``TRELLIS_COMB`` cells with their FIFOs in the netlist of commit
8e2e8b0, so about 1,326 LUT sites, 89% of the block. The block was 18 rows
(2,176 sites) while the rotators packed to 15,057 LUT4, before the carry
chain ends were opened, and was cut to 12 rows to give that room back to the
placement.

Motion unit
-----------

Flattening and LUT mapping name most cells after a net, often a net of
another unit, so a cell's name does not say where it came from. The script
therefore decides membership on the packed netlist as follows.

#. A flip-flop belongs to the unit when its source line is in
   ``rtl/mc/``, an instantiated primitive (the carry cells of
   ``carry_chain``) when its hierarchical name starts with ``u_motion``, and
   the queue's DP16KD by its name.
#. A LUT or a whole carry chain belongs to the unit when every cell that it
   drives belongs to it. The unit grows backwards from its registers until
   nothing more joins.
#. A cell that the packer has joined to a unit cell joins too, because the
   two must share a slice: every cell of a carry chain, and a LUT with the
   flip-flop that it feeds directly (``SD`` = 1).

The range unit's word select takes the sums from the unit's registers and
feeds only the range unit, so it stays outside.

The placement is planned on the packed design, in three steps.

#. The plan pass (``FLOORPLAN_MODE=plan``) packs the design with the whole
   block held, finds the unit, and writes ``floorplan_plan.json`` into the
   run's directory. Each carry chain with the flip-flops that it feeds goes
   into fresh tiles of one row from slice A on, so that its carry runs
   through slices A to D and on to the next column. Each of those tiles
   takes the clock and reset of its own flip-flops, because a shared adder
   can feed registers of different resets. The other flip-flops go
   two to a slice by clock, reset and clock enable, each with the LUT that
   feeds it, and four slices to a tile of one clock and reset. The remaining
   LUTs go on the free LUT site nearest the unit cells they connect to. Tiles
   are taken in the order of their distance from the RAM site
   ``X62/Y82/EBR2``, and cells in the order of their distance in nets from
   the RAM. The plan is then annealed on the wire length of the unit's own
   nets (nets of up to 64 loads, by tile): whole slices swap between tiles
   of one clock and reset, loose LUTs move between LUT sites that no packed
   pair holds, and carry chains stay in place. One million moves with a
   fixed random seed take about two minutes
   (``FLOORPLAN_ANNEAL_MOVES``, ``FLOORPLAN_ANNEAL_SEED``). The pass binds
   the plan for a moment and asks nextpnr whether every site obeys the
   slice rules.
#. Before packing (``FLOORPLAN_MODE=place``), every site of the block that
   the plan does not give to the unit gets a placeholder. A flip-flop site
   left over in a unit tile gets a spare flip-flop with the tile's clock and
   reset and the slice's clock enable, because the slices of a tile share
   their reset and the two flip-flops of a slice share their clock enable,
   so an empty placeholder there would be illegal and a free site would let
   other flip-flops in.
#. Before placement, the unit is found again on the packed design and each
   of its cells is bound to its planned site, the DP16KD to ``X62/Y82/EBR2``.
   Where one LUT or carry output feeds several flip-flops, the packer pairs
   it with the first of them in its cell table, and that order changes with
   the cells that the placeholders add, so the placing run can pair a
   different flip-flop than the plan's run did. A flip-flop fed through DI
   from a LUT of another slice passes nextpnr's site check, but DI is
   reachable only from its own slice's LUT, and router1 stops on it
   ("Failed to find a route for arc 5 of net u_motion.shared_next[12]" on
   every seed of the first run with the read eye training, where 15 such
   flip-flops of the motion unit's counters were planned apart). Each
   flip-flop planned away from the LUT that feeds it through DI is
   therefore rewired to M, as the packer does for a flip-flop that it leaves
   unpaired, and the validation fails on any that is left.
   ``FLOORPLAN_NO_REPAIR=1`` leaves them, and the validation then stops the
   run with "15 flip-flops fed through DI are planned away from the LUT that
   feeds them" on the plan of seed 1 of that run.

The packer numbers the carry cells it adds in an order that the placeholders
change, so the plan names them by their offset from a named cell of their
chain. The run stops with an error when the unit found before placement
differs from the plan by any cell, when a carry chain has an odd length,
flip-flops of two controls in one slice or of two resets in one tile of a
chain, when the block has too few tiles, or when nextpnr finds a planned site
illegal. No unit cell is left to the placer.

The plan of the run below:

=============================== ==================================
Item                            Value
=============================== ==================================
unit cells                      775 ``TRELLIS_COMB``, 851 ``TRELLIS_FF``, 1 DP16KD
cells joined by packing         3
tiles used                      127 of 187, rows 83 to 90
LUT sites used                  775 of 1,016 in those tiles
flip-flop sites used            851 of 1,016, and 125 spares
RAM site                        ``X62/Y82/EBR2``
=============================== ==================================

Multiplier and block RAM sites
------------------------------

The static placer legalises the multipliers and block RAMs in one step
late in its analytic phase. The device has three rows of 52 multiplier
sites (rows 10, 34 and 58) and four rows of 52 block RAM sites (rows 22,
46, 70 and 82). When the solution asks for more multipliers near row 58
than it holds, the legaliser puts the surplus far along that row, up to
115 tiles from the logic they connect to, while row 34 keeps sites free.
Their operand and product nets then cross the device. Which multipliers
this hits changes from seed to seed, and so does the router time.

``flow/pnr.sh`` therefore places every seed twice.

#. The site pass (``FLOORPLAN_HARD=plan``) places the design with the
   floorplan above and the same seed, and runs ``flow/floorplan.py``
   before routing. For each of the two types it gives every multiplier and
   block RAM that no other step binds the site of least wire length to
   the rest of the placed design. One optimal assignment is solved per
   type, with the other cells of that type left out of the nets, nets of
   more than 64 loads left out, and wire length counted by tile. The pass
   checks that no DSP block of the plan has more than four clock, clock
   enable or reset nets, writes ``hard_plan.json`` into the run's
   directory, and stops. It counts the nets that each multiplier's
   register settings name, because after placement nextpnr connects every
   control net of a DSP block to every cell in it.
#. The final run (``FLOORPLAN_HARD=place``) binds each planned cell to its
   site before placement, after the motion unit. The capture multipliers
   (``flow/place_capture.py``) and the unit's DP16KD keep their own sites.

The run stops with an error when a planned cell is missing from the design,
its site is already taken, or a DSP block of the plan has too many control
nets. The site pass adds one placement to every
seed, 11 to 16 minutes in the twelfth run (``runs/pnr-12-margin.md``).

The site pass can stop progressing in the static placer's strict
legalisation of the logic cells, whose search for a legal site has no exit
when it finds none. Which cell finds no site is not known. Nine of twelve
site passes of the sixteenth run stalled (``runs/pnr-16-four-mends.md``).
``flow/pnr.sh`` therefore runs two plan seeds side by side, n and n + 100,
then n + 200 and n + 300, and takes the first plan that finishes. A pass
whose log has ended in that step for ``PLAN_STALL_S`` seconds (600 by
default) is stopped. When all four stall, the seed waits up to
``PLAN_WAIT_S`` seconds (3,600 by default) for the plan of another seed of
the same netlist and takes it, and ``PLAN_FROM`` names such a plan
directly. The plan only chooses the multiplier and block RAM sites; the
final run keeps seed n, and the run's output names the plan used.

Routed check
------------

After routing, ``FLOORPLAN_MODE=check`` finds the unit on the routed design
in the same way and fails if any of these holds:

* a cell of the unit lies outside the block or is not placed (each listed),
* another design cell lies on a logic site of the block (each listed),
* the unit's DP16KD is not at ``X62/Y82/EBR2``,
* the unit or the placeholders are not found,
* a planned multiplier or block RAM is not on its planned site (each
  listed), or the plan is empty.

It writes ``floorplan.txt`` with these counts and the distance of each
phase generator's centre from the block, and ``unit_cells.txt`` with the
unit's cells. ``FLOORPLAN_PLANT`` moves one cell of the loaded design
before the check, so that you can see it fail. ``unit-outside`` moves a LUT
of the unit two rows above the block, ``design-inside`` moves a design
LUT onto a placeholder's site in the block, and ``hard-moved`` moves a
planned multiplier to the first free multiplier site (set
``FLOORPLAN_HARD_PLAN`` to the run's ``hard_plan.json``). For a seed ``n``::

    FLOORPLAN_MODE=check FLOORPLAN_PLANT=unit-outside \
      nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
      --json build/pnr/seedn/routed.json --lpf constraints/focuser.lpf \
      --run flow/floorplan.py

To draw the placement with the unit in its own colour (crimson, and
placeholders pale green)::

    PLACEMENT_CSV=build/pnr/seedn/placement.csv nextpnr-ecp5 --85k \
      --package CABGA554 --speed 8 --json build/pnr/seedn/routed.json \
      --lpf constraints/focuser.lpf --run flow/placement_dump.py
    flow/placement_png.py build/pnr/seedn/placement.csv \
      build/pnr/seedn/placement.png build/pnr/seedn/unit_cells.txt

The check was seen to fail with each plant on the routed seed below (one unit
LUT listed outside, and one design cell listed inside), and it passes on that
seed without a plant.

Routed result
-------------

``SEED=3 flow/pnr.sh`` at commit 7258abe, netlist of commit 8faaddd, placed
with ``--placer static`` and routed with router1:

=============================== ==================================
Item                            Result
=============================== ==================================
``TRELLIS_COMB``                59,327 of 83,640, with 721 placeholders
``TRELLIS_FF``                  60,020 of 83,640, with 645 placeholders and spares
DP16KD                          180 of 208
MULT18X18D                      110 of 156
unit cells outside the block    0
other cells in the block        0
unit RAM                        ``X62/Y82/EBR2``
capture clock                   92.7 MHz (75 MHz target)
processing clock                94.1 MHz, misses 100 MHz
SRAM clock                      180.0 MHz (160 MHz target)
Ethernet clock                  169.7 MHz (125 MHz target)
=============================== ==================================

The processing clock's critical path (10.62 ns) lies in the unit, from the
miss logic through the held-block compare into ``held_next``. It crosses the
block from column 51 to 72 and back, with 8.43 ns of routing. Some of its
LUTs are shared with other logic and so do not count as the unit's, and the
placer put them just outside the block at column 51. The plan spreads the
unit over the whole width of rows 83 to 90 and places the remaining LUTs
without regard to timing, so this path is what the step has to improve next.

The plan is now annealed on the unit's wire length before it is bound. On
the tenth full-design run (netlist of commit f750688, flow of commit
876dcd1, ``runs/pnr-10-full-design.md``) the unit took 119 tiles, its nets
shortened from 7,946 to 4,729 tiles, and seed 1 met every clock, the
processing clock at 102.7 MHz with its critical path still inside the unit
(9.74 ns). The check passed there with 0 unit cells outside and 0 other
cells inside.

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
size from the solver position. The motion unit avoids this because none of
its cells is left to the placer.

The bank controllers and the capture unit are pulled to their pins by their
own nets. The capture unit's six multipliers are the exception, because the
placer put one of them across the device on seed 1 of the netlist of commit
9d310e4 (capture clock 70.9 MHz), so ``flow/place_capture.py`` binds them to
the free multiplier sites nearest the ADC data pads before placement. The
engines are not, and in the unconstrained placement of the third
full-design run about half of each channel's cells sat in the other half.
The reserved block is therefore beside the phase generators only in the
sense that every routed run reports their distance from it.
