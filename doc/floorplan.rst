Floorplan
=========

The floorplan keeps each unit near its pins and the two channels apart. Each
SRAM bank controller sits in the corner of its bus, the capture unit on the
left edge by the ADC pairs, the H channel's engines in the left half and the
V channel's in the right half, with the per-sweep range unit and the
sequencer between them. A block at the bottom center is kept free for the
motion-compensation term of the phase generators.

Note that the regions are not applied in the shipping build. With region
constraints the static placer's strict legalisation ran for over 25 minutes
without finishing on every seed, with regions from bel lists and again with
plain rectangles. ``flow/pnr.sh`` therefore applies them only when you set
``FLOORPLAN=1``, and every routed result in ``runs/`` was placed without
them. Until they are applied, nothing keeps the reserved block free or the
engines in their halves.

Regions
-------

``flow/floorplan.py`` runs in nextpnr before placement. The device grid runs
from column 0 to 126 and from row 0 (top edge) to row 95, and every region is
a rectangle given by its corners, both inclusive. A cell goes to the first
region whose instance prefix it matches, so the order of the table matters.
I/O cells, PLLs, clock buffers and ``USRMCLK`` are left where the packer and
the pin plan put them.

The table gives, for each region, the packed cells that the rule sends to it
and the sites inside its rectangle. The regions overlap, so the sites of the
two SRAM corners also count in the channel halves and in the last region.

==================== ============= ================== ================ ======== ==========
Region (prefix)      Columns, rows LUT4 cells / sites FF cells / sites DP16KD   MULT18X18D
==================== ============= ================== ================ ======== ==========
``u_sram.g_bank[0]`` 0–34, 0–34    1,015 / 7,920      897 / 7,920      2 / 14   0 / 28
``u_sram.g_bank[1]`` 92–126, 0–34  939 / 7,920        885 / 7,920      2 / 13   0 / 26
``u_capture``        0–30, 30–75   1,421 / 9,744      1,867 / 9,744    2 / 24   6 / 24
``g_channel[0]``     0–55, 0–95    17,576 / 36,720    15,041 / 36,720  27 / 96  36 / 72
``g_channel[1]``     71–126, 0–95  16,888 / 36,720    14,450 / 36,720  27 / 92  36 / 66
``u_range``          20–106, 0–79  12,971 / 50,112    9,742 / 50,112   42 / 111 32 / 114
rest                 0–126, 0–79   11,504 / 70,848    6,006 / 70,848   59 / 156 0 / 156
reserved             56–70, 80–95  0 / 1,560          0 / 1,560        0 / 5    0 / 0
==================== ============= ================== ================ ======== ==========

The cell counts add up to the whole design (62,314 LUT4 cells, 48,888
flip-flops, 161 DP16KD, 110 MULT18X18D, 74.5% of the LUT sites). The figures
come from ::

   nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
     --json build/synth/focuser_top.json --lpf constraints/focuser.lpf \
     --pre-place scripts/floorplan_figures.py

on the full-size synthesis of the RTL at commit 8f71756 (synthesis hash
``db7850d9``), with the script and the LPF of commit d3b561f.

Outside the reserved block the design fills 62,314 of 82,080 LUT4 sites
(75.9%). The channel regions would be 46 to 48% full with their own cells
alone, but they share their sites with the SRAM corners, the capture unit, the
range unit and the rest. The 15 columns between the halves (56 to 70) take
only the range unit and the rest.

Reserved block
--------------

The block of columns 56 to 70 and rows 80 to 95 lies between the lower ends of
the two channel halves and contains 1,560 LUT4 sites, 5 DP16KD and no
multiplier. No region covers it, and ``flow/floorplan.py`` stops if one is
moved onto it.

The upgrade adds a range-dependent term to the phase generators, which grows
them by a tenth at most. The seven phase rotators take 2,151 LUT4 cells each
(15,057 in all) in the phase unit document, so the upgrade needs about 1,506
LUT4 sites. The new term is one more forward-difference accumulator chain
added before the rotator's CORDIC, so it is expected to need adders and no
multiplier. That fills the block to 97%. A region much above 80% full is hard
to place and route, so the block is short by roughly a fifth for the full
upgrade. It
also lies next to the channel halves rather than inside them, so the new term
would need routes back into the engines of each channel.

Open items
----------

* The regions are not applied in the shipping build (see above), so neither
  the free block nor the channel halves are enforced.
* The reserved block is about 20% too small for the upgrade at a placeable
  fill.
* No routed run with the regions exists, so their effect on timing is not
  known.
