# Tenth place and route of the whole design

The netlist of commit f750688 is the first with the motion-compensation
unit, and the flow of commit 876dcd1 places that unit in the reserved block.
It also carries the fixes named by the ninth run:

| Path of the ninth run (f84bdae) | Fix |
|---|---|
| seed 2, processing: azimuth engine output FIFO level into its own write enable (10.5 ns, 8.7 ns routing) | the transform, reorder and store output buffers write on every push, because each writer already holds pushes back by its own count of free entries; an assertion stops on a push into a full buffer |
| comparison seed 1, processing: reorder buffer read through the block word select into the RVP rotator (11.4 ns) | a register slice before the rotator, with the word choice made as a sample enters the slice and carried through it |
| comparison seed 1, SRAM: training pattern match across the pin run (7.36 ns) | one more register step in the match (commit e30cbab) |
| full-length run: capture FIFO overflow at a block change | capture FIFO of 1,024 entries at full size, two more DP16KD |

The motion unit is bound before placement. A plan pass on the packed design
(`FLOORPLAN_MODE=plan`) finds the unit's cells, puts them in tiles of the
block next to the RAM site `X62/Y82/EBR2`, and anneals the plan on the wire
length of the unit's own nets (7,946 to 4,729 tiles). The placeholders then
hold every other site of the block, and the unit's cells are bound to their
planned sites (`doc/floorplan.rst`). A first trial of the step without the
annealing, on seed 3 of the netlist of commit 8faaddd, placed the unit
correctly but reached 94.1 MHz on the processing clock through a path inside
the unit with 8.43 ns of routing.

| Resource | Ninth run (f84bdae) | Tenth run (f750688) |
|---|---|---|
| TRELLIS_COMB with the reserved block | 58,669 (70.1%) | 59,365 (71.0%) |
| TRELLIS_FF | 59,849 | 60,134 |
| TRELLIS_RAMW (LUT RAM) | 599 | 599 |
| DP16KD | 177 | 180 |
| MULT18X18D | 110 | 110 |
| TRELLIS_IO | 230 | 230 |

The TRELLIS_COMB and TRELLIS_FF counts include the placeholders and spare
flip-flops of the block. The unit itself packs to 723 TRELLIS_COMB, 851
TRELLIS_FF and one DP16KD in 119 of the block's 187 logic tiles.

## Result

Seeds 1, 2 and 4 routed, in 1,902, 8,373 and 7,012 s of router time, three
to four times the ninth run's. Seed 3 was still routing after 10,000 s
(about 51,000 arcs left) when the session that ran it ended, so it has no
result. Seeds 1 and 4 meet every clock and seed 2 misses the processing
clock. Seed 4 has the widest processing margin and is now the shipping
seed (`SHIP_SEED` in the `Makefile`, and the default of `flow/pnr.sh`).
`flow/timing_report.py 1 2 4 --ship 4` passes with one other seed that
meets every clock. Four seeds are not all reported, because seed 3 did not
finish.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| capture | 75 | 96.8 | 92.9 | not routed | 91.1 |
| processing | 100 | 102.7 | 94.6 miss | not routed | 103.6 |
| SRAM | 160 | 210.1 | 189.7 | not routed | 217.2 |
| SRAM A read capture | 160 | 235.6 | 185.9 | not routed | 214.4 |
| SRAM B read capture | 160 | 338.8 | 256.4 | not routed | 244.0 |
| Ethernet | 125 | 148.3 | 165.4 | not routed | 159.1 |
| 25 MHz oscillator | 25 | 356.4 | 301.6 | not routed | 348.2 |

The reserved block check passed on seeds 1, 2 and 4: every cell of the unit
inside the block, no other design cell in it, and the unit's RAM at
`X62/Y82/EBR2`. The range unit's phase generator is now 22 tiles from the
block on seed 1 and 29 on seed 4, against 57 on the trial.

The hold check and the routed clock-crossing bounds were run with the
commands of `make signoff`. Seed 1: 126,170 register inputs on 10 clocks,
0 failed, worst slack +347 ps, 61 of 61 crossings within bound, every read
capture FIFO group at least 7.95 ns inside its 12.5 ns offset. Seed 2:
126,201 inputs, 0 failed, 61 of 61 crossings, least read FIFO slack
8.34 ns. Seed 4: 126,206 inputs, 0 failed, worst slack +347 ps, 61 of 61
crossings, least read FIFO slack 8.80 ns. Seed 3 has no sign-off.

The read capture routes are locked as in the ninth run, and the pad-to-flop
delays are the same: at most 0.747 ns on chip 0 and 0.722 ns on chip 1,
which leave read setup margins of +0.48 and +0.10 ns on the assumed clock
insertion delay.

## Limiting paths

On seed 1 the processing clock's critical path (9.74 ns) lies inside the
motion unit, from a held-block flop through the compare of the held blocks
into the `used_now` decision and a clock enable, nine LUT levels with
7.7 ns of routing inside the block. Out of context the unit reaches 134.8
to 138.4 MHz, so the bound placement costs it about 2.5 ns. The Ethernet,
SRAM and capture clocks on seed 1 end at `u_eth.u_tx.pick`, the bank hold
flag and the ADC deserializer word.

On seed 4 the processing clock's critical path also starts in the unit,
at a held-block flop (`u_motion.held`). On seed 2 it starts at the SRAM
scheduler's capture target flop (`u_sram.u_sched.cap_target`), 10.57 ns.

The next step for the unit is a plan that weighs its nets by timing, or a
register step in the head classification. Neither is made.

The picture of seed 1 that this run kept was replaced by the eleventh run's
picture of seed 4 (a picture later replaced by `pnr-16-placement.png`); the eleventh run places the
same netlist to the same wire length.
