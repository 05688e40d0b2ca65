# Nineteenth place and route: the stop report holds for 12 words

The netlist of commit be956cc, synthesized by `make seeds` on 2026-12-26
from 15:06 to 15:14 UTC on a new machine with an empty `build/`, placed and
routed with the flow of commit 8efca7d. A clean-clone CI run, the capture
suite and `make netlist` ran beside the first seeds, and seeds 21 to 30 ran
ten side by side, so every time is a loaded time. No ECO was made.

## What changed since the eighteenth run

- A stop report of the capture watchdog is no longer ended by a trigger on
  the grid in the 12 good words after it. Those words carry the last words
  from before the stop, still in the gearbox and the word delay when the
  report arrives, and the first word after it, which shows a trigger that
  rose during the stop as a rise at the restart. Either edge lay on the grid
  that the stop left behind and ended the report, so the next triggers were
  early by the stopped clocks, nothing moved the grid, and every later block
  was voided with cause 3 (`doc/units/capture.rst`, Block grid).
- The framer gains a 4-bit word count. Every seed uses 62,688 TRELLIS_COMB,
  63,410 TRELLIS_FF, 621 TRELLIS_RAMW, 180 DP16KD and 110 MULT18X18D,
  against 62,627 and 63,402 in the eighteenth run.

## Site plans

The reserved block plan completed on every seed and put the motion unit in
122 of 187 logic tiles of the block (123 in the eighteenth run).

`make seeds` (seeds 5, 9, 10 and 11) and seeds 1 to 4 in `flow/pnr.sh` runs
beside it started sixteen plan placements, and all sixteen were stopped
after 600 s in the static placer's strict legalisation. The second pair of
each of seeds 5, 9, 10 and 11 was stopped the same way, with seeds 1 to 4
stopped by hand to free the cores. Plan placements were then run alone with
the plan step's nextpnr command of `flow/pnr.sh`, from a script outside the
tree, and no stall limit (plan seeds 1, 6, 7 and 105, then 8 and
12 to 24). Plan seeds 6 and 19 left strict legalisation in under 10 minutes and
finished; the other sixteen were still in it, with no log line, after 13 to
35 minutes and were stopped.

Plan 19 moved 61 of 104 multipliers and 102 of 179 block RAMs of the
unconstrained placement, which cut the wire of their nets from 87,690 to
79,392 and from 181,054 to 147,227 tiles. Plan 6 moved 81 and 85, from
158,602 to 95,910 and from 157,946 to 140,179.

In the public source of nextpnr's static placer, the strict legaliser's
search for the site of one cell loops until it places it, and a cell with
relative constraints (a carry chain) may not rip up another chain, so a
chain with no legal site near its spot would search on without end. Which
cell holds the stopped plans up was not found.

## Result

Seeds on plan seed 6's plan (`PLAN_FROM`):

| Seed | Wire length after placement | Router1 (s) | Processing, 100 MHz | SRAM, 160 MHz | Capture, 75 MHz | Ethernet, 125 MHz |
|---|---|---|---|---|---|---|
| 2 | 673,765 | 1,820 | 95.88 (missed) | 164.69 | 84.05 | 170.39 |
| 4 | 629,952 | 1,822 | 98.08 (missed) | 174.89 | 89.06 | 166.61 |
| 9 | 622,690 | 1,529 | 97.61 (missed) | 188.93 | 79.24 | 162.79 |
| 10 | 629,939 | 1,337 | 96.42 (missed) | 189.97 | 84.15 | 171.70 |
| 11 | 638,950 | 2,045 | 95.28 (missed) | 182.98 | 91.15 | 161.58 |

Seeds 1, 3 and 5 on the same plan were stopped in routing to free the
cores once the first four had missed. On seed 9 the processing path runs
from the range unit's reorder FIFO at X5 to the motion unit in the
reserved block at X34/Y83 and back into the range unit's word select
(10.24 ns, 8.41 ns of it routing).

Seeds on plan seed 19's plan (`PLAN_FROM`), all started by `flow/pnr.sh`:

| Seed | Wire length after placement | Router1 (s) | Processing, 100 MHz | SRAM, 160 MHz | Capture, 75 MHz | Ethernet, 125 MHz |
|---|---|---|---|---|---|---|
| 5 (shipping) | 602,367 | 994 | 101.19 | 182.42 | 80.81 | 172.50 |
| 9 | 609,869 | 941 | 97.47 (missed) | 189.36 | 86.90 | 176.30 |
| 10 | 595,013 | 938 | 97.13 (missed) | 196.23 | 82.08 | 171.82 |
| 11 | 618,044 | 1,148 | 93.65 (missed) | 186.29 | 85.57 | 163.05 |
| 12 | 611,638 | 1,598 | 96.71 (missed) | 181.52 | 81.18 | 175.99 |
| 13 | 599,686 | 971 | 98.05 (missed) | 184.26 | 90.59 | 171.50 |
| 14 | 602,006 | 1,022 | 97.31 (missed) | 167.00 | 92.53 | 177.78 |
| 15 | 602,524 | 1,035 | 98.60 (missed) | 159.92 (missed) | 89.17 | 171.59 |
| 16 | 595,203 | 1,130 | 90.94 (missed) | 186.22 | 85.13 | 174.67 |
| 17 | 601,171 | 1,076 | 98.81 (missed) | 187.90 | 78.59 | 168.38 |
| 18 | 610,813 | 1,314 | 89.12 (missed) | 176.15 | 85.84 | 176.71 |
| 19 | 608,040 | 1,064 | 95.19 (missed) | 175.75 | 92.70 | 173.16 |
| 20 | 598,570 | 1,061 | 98.17 (missed) | 187.58 | 80.97 | 176.90 |
| 21 | 612,615 | 1,253 | 91.22 (missed) | 193.12 | 76.81 | 178.19 |
| 22 | 593,918 | 932 | 95.70 (missed) | 153.30 (missed) | 85.24 | 170.50 |
| 23 | 617,266 | 1,091 | 94.04 (missed) | 177.37 | 89.68 | 175.99 |
| 24 | 604,021 | 1,086 | 99.14 (missed) | 189.14 | 80.90 | 175.59 |
| 25 | 618,213 | 1,017 | 99.30 (missed) | 193.42 | 81.98 | 173.31 |
| 26 | 622,701 | 1,145 | 102.06 | 187.90 | 87.50 | 175.53 |
| 27 | 615,869 | 1,016 | 96.38 (missed) | 167.20 | 87.15 | 173.79 |
| 28 | 597,599 | 1,112 | 97.72 (missed) | 159.67 (missed) | 89.63 | 179.12 |
| 29 | 599,541 | 1,092 | 97.77 (missed) | 187.69 | 94.30 | 175.99 |
| 30 | 603,445 | 987 | 94.93 (missed) | 186.32 | 87.57 | 175.32 |

Seeds 5 to 20 ran first; seeds 21 to 30 were started once only seed 5 had
met every clock. `flow/timing_report.py 5 9 10 11 12 13 14 15 16 17 18 19
20 --ship 5` printed "timing sign-off: FAIL, shipping seed 5, 0 other
seed(s) with every clock met", and `flow/timing_report.py 5 21 22 23 24 25
26 27 28 29 30 --ship 5` "timing sign-off: PASS, shipping seed 5, 1 other
seed(s) with every clock met". Seeds 5 and 26 meet every clock, 2 of 23
seeds on this plan. `flow/timing_report.py 5 26 13 17 --ship 5`, the seeds
that the Makefile now names, prints PASS. The returned SRAM read clocks of
both banks reach at least 190.4 MHz on every seed of both plans (seed 5:
229.9 and 302.3 MHz).

Plan 19 leaves 593,918 to 622,701 of wire, near the range in which the four
seeds of the eighteenth run on plan seed 105 met every clock, yet 21 of its
23 seeds miss processing by up to 11%. The limiting paths vary.
On seeds 9, 11 and 13 a Doppler channel's abort copy reaches the reset of
phase B's flow flags through two LUTs that the placer put across the device
(seed 9: 10.26 ns, 9.22 ns of it routing, the last hop 5.06 ns from X120 to
X26). On seeds 5 and 10 the path starts at the control unit's fault cause
register, and on seed 12 at the sequencer's pass flag into a read slice.

## Sign-off

`make signoff SEEDS=5`: 0 hold failures of 132,090 register inputs on 10
clocks, 92 of 92 routed crossings within bound, read capture FIFO least
slack 6.565 ns (bank A group 5). `make signoff SEEDS=26`: 0 hold failures
of 132,090, 92 of 92 crossings, read capture FIFO least slack 6.850 ns (bank
A group 5). The seeds that missed a clock were not signed off.

## After the run

`make flight SEED=5` passed 25 checks: the golden image boots to 400000h,
the update image to 0, and the update region's CRC-32 is 24FF1329h, which
the update engine's RTL verified and marked (`runs/flight-images.md`). The
eye grid was not run again, because the SRAM RTL is that of commit 8492c5e.
`make netlist` on 5cc5b3d, whose RTL is that of be956cc, passed 62 checks
(`runs/netlist-smoke.md`).

## Picture

`pnr-19-placement.png` shows seed 5, one color per unit, the motion unit in
crimson in the reserved block and the placeholders in pale green
(`flow/placement_dump.py` and `flow/placement_png.py`, 10,744 tiles used,
1,681 motion unit cells).
