# Ninth place and route of the whole design

The netlist of commit f84bdae carries the fixes that the eighth run named,
and the flow of commit 1c285b7 places the SRAM read capture flops anew:

| Path of the eighth run (44dcd76) | Fix |
|---|---|
| seed 4 and seed 1, processing: rotator input handshake through the credit count's carry chain to `in_ready` (10.5 and 9.9 ns) | the credit count takes accepted samples a clock late, so `in_fire` enters no carry chain (`doc/units/phase.rst`) |
| seed 4, SRAM: one write training flag to all eight byte-lane parity bits (5.1 ns of routing) | one kept training flag copy per byte lane |
| seed 1, SRAM: read parity check into the return data (6.05 ns) | parity checked per lane, then per chip, one register step each |
| seed 3, processing: range slice tag through the scheduler's bank choice to a write queue enable (9.87 ns) | a second register slice on the capture stream beside the scheduler |
| pinned SRAM out of context, seed 2: capture FIFO group RAM to a far output register | output register of each group locked beside its pads |
| read budget: chip 1 missed setup by up to 0.51 ns with t_PAD up to 1.33 ns | each capture flop bound where its pad's route is shortest and that route locked (`flow/route_capture.py`) |

The netlist also samples the trigger at bit resolution on a bridged bank 3
edge clock (`ECLKBRIDGECS`, a second `ECLKSYNCB` and an `IDDRX2F`). Four
seeds ran side by side with `--placer static --router router1`, floorplan
applied, as `flow/pnr.sh` does.

| Resource | Eighth run (44dcd76) | Ninth run (f84bdae) |
|---|---|---|
| TRELLIS_COMB with the reserved block | 58,555 (70.0%) | 58,669 (70.1%) |
| TRELLIS_FF | 59,462 | 59,849 |
| TRELLIS_RAMW (LUT RAM) | 599 | 599 |
| DP16KD | 177 | 177 |
| MULT18X18D | 110 | 110 |
| TRELLIS_IO | 230 | 230 |
| ECLKBRIDGECS, ECLKSYNCB | 0, 1 | 1, 2 |

## Result

All four seeds routed, in 1,603, 3,921, 1,466 and 2,625 s of router time.
Seeds 1, 3 and 4 meet every clock, and seed 2 misses the processing clock.
Seed 3 has the widest margins and is now the shipping seed (`SHIP_SEED` in
the `Makefile`, and the default of `flow/pnr.sh`).

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 (shipping) | Seed 4 |
|---|---|---|---|---|---|
| capture | 75 | 112.0 | 93.7 | 98.2 | 87.2 |
| processing | 100 | 104.7 | 95.0 miss | 108.0 | 106.5 |
| SRAM | 160 | 171.3 | 179.2 | 213.0 | 188.0 |
| SRAM A read capture | 160 | 232.2 | 248.9 | 235.6 | 211.2 |
| SRAM B read capture | 160 | 372.2 | 271.5 | 230.8 | 297.9 |
| Ethernet | 125 | 169.4 | 167.0 | 172.1 | 176.0 |
| 25 MHz oscillator | 25 | 320.4 | 308.0 | 315.1 | 316.2 |

`flow/timing_report.py 1 2 3 4 --ship 3` passes with two other seeds that
meet every clock, and fails with `--ship 2`. The reserved block check
passed on every seed, and every bitstream packs.

The hold check and the routed clock-crossing bounds were run per seed with
the commands of `make signoff` on the routed designs. The worst hold slack
is +347 ps on every seed.

| Seed | Register inputs checked for hold | Failed | Crossings within bound | Read capture FIFO, least slack |
|---|---|---|---|---|
| 1 | 123,781 on 10 clocks | 0 | 61 of 61 | 8.55 ns against 12.5 ns |
| 2 | 123,799 on 10 clocks | 0 | 61 of 61 | 7.83 ns against 12.5 ns |
| 3 | 123,800 on 10 clocks | 0 | 61 of 61 | 8.78 ns against 12.5 ns |
| 4 | 123,787 on 10 clocks | 0 | 61 of 61 | 8.41 ns against 12.5 ns |

The read capture flops now route the same on every seed, because their
routes are locked: the slowest pad-to-flop delay is 0.747 ns on chip 0 and
0.722 ns on chip 1 of either bank, against 1.07 and 1.33 ns on the eighth
run. With the assumed returned-clock insertion delay of 1.5 to 2.5 ns this
gives read setup margins of +0.48 ns (chip 0) and +0.10 ns (chip 1), and
hold margins of +1.57 and +1.17 ns.

## Comparison without the locked capture routes

The same netlist was also placed and routed with the capture placement of
commit f84bdae, before the routes were locked. Seeds 3 and 4 met every
clock there, seed 1 missed processing (87.9 MHz) and SRAM (135.9 MHz) and
seed 2 missed processing (98.5 MHz). Its seed 1 paths are the two that
remain open below.

## Remaining paths

The range unit's reorder buffer and its residual video phase rotator are
still placed far apart. On seed 2 the processing path runs from the reorder
buffer's output FIFO head to the rotator's `in_ready` (10.15 ns in the
comparison run), and on seed 1 of the comparison run from the FIFO's
distributed RAM read through the block-word select into the rotator's
block-coefficient register (11.4 ns, 10.1 ns of it routing). Seed 2 of this
run is limited by an azimuth engine's output FIFO level (10.5 ns, 8.7 ns of
routing). A register slice between the reorder buffer and the rotator, with
the block words selected from the registered tag, is the next fix.

On the SRAM clock, seed 1 of the comparison run was limited by the training
pattern match (`pattern_group` to `pattern_seen`, 7.36 ns), whose six
groups now lie along the whole pin run beside the capture FIFO output
registers. One more register step in that reduction is the next fix; it
costs training one clock.

The picture of seed 3 was replaced by the tenth run's
(`pnr-10-placement.png`), and that by the eleventh run's
(a picture later replaced by `pnr-16-placement.png`).
