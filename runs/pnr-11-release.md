# Eleventh place and route: the seeds of the release run

`make release` on a clean clone of commit d66e1e3 (`runs/release-1.1.md`)
synthesized the full-size design into a netlist byte-for-byte equal to that
of the tenth run (RTL of commit f750688, synthesis input hash
`dee42565…`) and ran seeds 1 to 4 side by side with the flow of
`flow/pnr.sh`: floorplan plan pass, `--placer static --router router1`,
capture placement and route locks. `PNR_TIME_LIMIT=12600` stopped any seed
still running 3.5 hours after its start, so that the release ends within
the session that runs it.

Utilization is that of the tenth run: 59,365 TRELLIS_COMB with the reserved
block's placeholders (70%), 60,134 TRELLIS_FF, 599 TRELLIS_RAMW, 180 DP16KD,
110 MULT18X18D, 230 TRELLIS_IO.

## Result

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 (shipping) |
|---|---|---|---|---|---|
| capture | 75 | 96.8 | 92.9 | not routed | 91.1 |
| processing | 100 | 102.7 | 94.6 miss | not routed | 103.6 |
| SRAM | 160 | 210.1 | 189.7 | not routed | 217.2 |
| SRAM A read capture | 160 | 235.6 | 185.9 | not routed | 214.4 |
| SRAM B read capture | 160 | 338.8 | 256.4 | not routed | 244.0 |
| Ethernet | 125 | 148.3 | 165.4 | not routed | 159.1 |
| 25 MHz oscillator | 25 | 356.4 | 301.6 | not routed | 348.2 |
| router time (s) | | 1,808 | 8,231 | stopped at 11,385, 36,011 arcs left | 6,933 |

Seed 3 routed later on the same netlist and placement, alone and without
the limit (below). With it the four seeds read:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3, alone | Seed 4 (shipping) |
|---|---|---|---|---|---|
| capture | 75 | 96.8 | 92.9 | 100.5 | 91.1 |
| processing | 100 | 102.7 | 94.6 miss | 102.6 | 103.6 |
| SRAM | 160 | 210.1 | 189.7 | 166.6 | 217.2 |
| SRAM A read capture | 160 | 235.6 | 185.9 | 191.9 | 214.4 |
| SRAM B read capture | 160 | 338.8 | 256.4 | 232.0 | 244.0 |
| Ethernet | 125 | 148.3 | 165.4 | 159.4 | 159.1 |
| 25 MHz oscillator | 25 | 356.4 | 301.6 | 316.5 | 348.2 |
| router time (s) | | 1,808 | 8,231 | 10,697 | 6,933 |

Every clock is met on the shipping seed 4 and on seed 1. Seed 2 misses the
processing clock as in the tenth run. Seed 3 was still routing when the
time limit stopped it, so `make seeds` fails: four seeds are not all
reported. The placement of each seed is the same as in the tenth run to the
wire length printed after placement (seeds 2 and 3 equal, seeds 1 and 4
within 0.2%), and seeds 1 and 4 end with the same figures to the last digit.

`make signoff` in the same run: seeds 1, 2 and 4 each have 0 hold failures
on about 126,200 register inputs of 10 clocks (worst slack +347 ps), 61 of
61 bounded crossings within bound, and every read capture FIFO group at
least 7.95 (seed 1), 8.34 (seed 2) and 8.80 ns (seed 4) inside its 12.5 ns
read offset. Seed 3 has no routed design, so its checks could not run and
`make signoff` failed. Bitstreams packed from seeds 1, 2 and 4.

The reserved block check passed on seeds 1, 2 and 4, with the unit's RAM at
`X62/Y82/EBR2` and the range unit's phase generator 22 tiles (seed 1) and
29 tiles (seed 4) from the block. The picture of seed 4 that this record named was replaced by `pnr-16-placement.png`; it showed one
color per unit, the motion unit in crimson in the reserved block and the
placeholders in pale green. The range unit (vermilion) has cells in every
one of sixteen equal parts of the device on both seeds 1 and 4 (at least 86
of its 12,761 LUTs in each part), so its larger wire length on seed 4
(158,804 against 112,549) is not one part placed far from the rest.

## Why seed 3 does not route

Router time follows the wire length that the placer leaves (half-perimeter,
as nextpnr prints it after placement):

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| ninth (f84bdae), wire length | 613,255 | 645,767 | 606,475 | 604,799 |
| ninth, router time (s) | 1,603 | 3,921 | 1,466 | 2,625 |
| tenth and eleventh (f750688), wire length | 598,247 | 666,496 | 678,915 | 670,167 |
| eleventh, router time (s) | 1,808 | 8,231 | stopped at 11,385 | 6,933 |

Router time stays under about an hour up to 646,000 and grows to two hours
and more above 665,000; seed 3 still had 36,011 arcs to route when it
was stopped. Per unit, from the routed
netlists, most of the spread is in the range unit and the azimuth engines:

| Unit | ninth, seed 3 | eleventh, seed 1 | eleventh, seed 4 |
|---|---|---|---|
| range unit | 127,014 | 112,549 | 158,804 |
| azimuth engine H / V | 71,549 / 58,507 | 72,995 / 58,118 | 88,486 / 84,109 |
| Doppler chain H / V | 96,883 / 88,247 | 94,671 / 75,405 | 80,259 / 71,142 |
| coefficient store | 26,821 | 28,394 | 33,128 |
| motion unit | none | 6,804 | 6,809 |
| whole design | 606,960 | 598,830 | 670,746 |

Three probes on the seed 3 placement, on the same netlist:

| Probe | Outcome |
|---|---|
| router2 (`--router router2 --threads 2`) on the same placement | overuse 113,069 after the first pass, 19,728 after the ninth (35 minutes), falling by 2% a pass; stopped |
| the reserved block filled with placeholders and the unit placed freely (the ninth run's floorplan), placement only | wire length 660,935 against 678,915 with the unit bound: binding the unit costs 3%, the rest of the rise is in the design |
| HeAP placer with a maximum density of 0.8 (`--placer heap --placer-heap-beta 0.8`), router1 | wire length 692,150; 77,286 arcs left after 11,086 s of router time when the same time limit stopped it |

The congestion heat map of router2 has its overuse in general routing
(`V02`, `H02`, `H06` wires) across the middle of the device, not in or
around the reserved block. The binding of the unit is therefore not the
cause: the netlist of f750688 routes when the placement's wire length is
low, and seed 3's placement is not low enough. The next step is a
placement that keeps the range unit and the azimuth engines compact. The
region constraints that would ask for it did not place with either placer
(`runs/floorplan-regions.md`), so it is not made.

## Seed 3 without the time limit

`SEED=3 PNR_TIME_LIMIT=0 flow/pnr.sh` ran on 2026-12-24 from a checkout of
commit 4642ed6, whose flow, constraints and RTL equal those of d66e1e3. Its
synthesis input hash was `dee42565…`, that of the release run, and its
placement ended at the same wire length, 678,915. Only two CI runs and some
unit simulations ran beside it, where the release run had four seeds and
three other lanes. Router1 finished after 10,697 s of router time with no
arc left (924,937 iterations), where the release run had stopped it at
11,385 s with 36,011 left. The remaining count fell steadily: 189,526 at
1,006 s, 98,898 at 3,573 s, 38,054 at 6,323 s and 4,208 at 9,855 s.

```
Info: Max frequency for clock '$glbnet$sb_clk_ret$TRELLIS_IO_IN': 231.96 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock '$glbnet$sa_clk_ret$TRELLIS_IO_IN': 191.94 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_capture': 100.53 MHz (PASS at 75.01 MHz)
Info: Max frequency for clock                 '$glbnet$clk_sram': 166.58 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock                  '$glbnet$clk_eth': 159.41 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_proc': 102.62 MHz (PASS at 100.00 MHz)
```

Every clock is met on seed 3. The reserved block check passed (unit RAM at
`X62/Y82/EBR2`, no unit cell outside the block and no other cell in it, the
range unit's phase generator 36 tiles from the block), and the bitstream
packed. `make signoff SEEDS=3`: 0 hold failures on 126,192 register inputs
of 10 clocks (worst slack +347 ps), 61 of 61 bounded crossings within
bound, and every read capture FIFO group at least 8.43 ns inside its
12.5 ns read offset.

So seed 3's placement routes. In the release run it ran out of time, not
of routing room, because four seeds and three other lanes shared the
machine. The router time
still follows the wire length, and seed 3 needs the longest. Four seeds
have not been routed within one `make seeds` run: with the four side by
side and the other release lanes, seed 3 needs more than 3.5 hours.

