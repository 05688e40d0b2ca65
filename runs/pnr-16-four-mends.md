# Sixteenth place and route: the four mends

`make seeds` on the RTL of commit 8492c5e, 2026-12-25 13:38 to 16:15 UTC,
with CI and the SRAM unit suite beside it, so every time is a loaded time.
No ECO was made: the mends were synthesized, placed and routed anew.

## What changed since the fifteenth run

- The capture grid follows a trigger that lies more than the tolerance but
  at most 160 clocks from its counted sweep start, outside a block's last
  sweep (`doc/units/capture.rst`, Block grid).
- Each bank's ready level reaches the processing clock through a
  `sync_bit` and one flop, which `sram_ready` and the scheduler's state
  use. The ports still close at once through the `reset_sync` that the
  banks' ready flops set (`doc/units/sram.rst`, Resets).
- The read delay training writes the burst's second word to address 1
  after the pattern.
- The FFT frame flags of the twiddle and `W_8` stages and the per-stage
  and per-group saturation counts clear on reset.
- The register steps of commits 4fd3334 and a009ee0 (counter clear decode,
  slice before phase B), which the fifteenth run did not place, are in
  this netlist.

## Site plans

Nine of the twelve plan placements stalled in the static placer's strict
legalisation, which has no exit when a cell finds no legal site. Seed 3
planned from plan seed 103 and seed 4 from plan seed 4, each with the other
plan seed of its pair running beside it (`flow/pnr.sh` of commit bf20120).
All four plan seeds of seeds 1 (1, 101, 201, 301) and 2 (2, 102, 202, 302)
stalled, so those seeds were placed by hand through `PLAN_FROM` (commit
fa41775), seed 1 with seed 4's plan and seed 2 first with seed 3's plan.
That placement of seed 2 did not converge in router1: after 2,640 s it
still had 54,452 arcs to route, a count that had not fallen over the last
5,000 iterations, and it was stopped. Seed 2 was then placed with seed 4's
plan and routed in 2,302 s. A seed whose plans all stall now
waits for another seed's plan of the same netlist on its own. Two plan
placements of the previous netlist of this change, run alone with no
time limit, were still in the same step after 25 minutes.

## Result

| Seed | 1 | 2 | 3 | 4 (shipping) |
|---|---|---|---|---|
| Site plan | seed 4's | seed 4's | plan seed 103 | plan seed 4 |
| Wire length after placement | 616,217 | 625,750 | 606,021 | 616,584 |
| Router1 time (s) | 1,358 | 2,302 | 1,554 | 1,664 |
| Processing, 100 MHz | 104.2 | 103.0 | 105.4 | 107.0 |
| SRAM, 160 MHz | 163.5 | 172.7 | 185.5 | 179.2 |
| Capture, 75 MHz | 95.3 | 92.5 | 100.8 | 84.5 |
| Ethernet, 125 MHz | 167.6 | 171.8 | 174.6 | 165.0 |
| Read capture A / B, 160 MHz | 275.4 / 282.0 | 292.1 / 337.7 | 287.2 / 320.3 | 310.5 / 296.9 |

All four seeds meet every clock. `flow/timing_report.py 1 2 3 4 --ship 4`
printed "timing sign-off: PASS, shipping seed 4, 3 other seed(s) with every
clock met". `make seeds` itself failed its rule, because seeds 1 and 2 had
no plan when it reached the report; the table comes from the hand runs of
those two seeds.

Every seed uses 62,582 TRELLIS_COMB (74%, with the reserved block's
placeholders), 63,162 TRELLIS_FF, 621 TRELLIS_RAMW, 180 DP16KD and 110
MULT18X18D, against 62,410 and 62,933 flip-flops in the fifteenth run.
The worst processing path of seed 3 runs from the capture unit's output
tag into a carry chain (9.49 ns, 5.05 ns of routing), and that of seed 4
inside the motion unit (`held_next`, 9.35 ns, 7.15 ns of routing). The wire
length after placement is about 6% above the fifteenth run's.

## Sign-off

| Seed | Hold | Routed crossings | Read capture FIFO, least slack |
|---|---|---|---|
| 1 | 0 failed of 131,869 register inputs on 10 clocks | 90 of 90 within bound | 6.363 ns (bank B group 3, 6.137 ns against 12.5 ns) |
| 2 | 0 failed of 131,869 | 90 of 90 | 6.685 ns (bank A group 5, 5.815 ns against 12.5 ns) |
| 3 | 0 failed of 131,861 | 90 of 90 | 6.933 ns (bank A group 5, 5.567 ns against 12.5 ns) |
| 4 | 0 failed of 131,869 | 90 of 90 | 6.701 ns (bank B group 3, 5.799 ns against 12.5 ns) |

The two new crossings are the `sync_bit` of each bank's ready flop. The
`reset_sync` that closes the ports is the one that was there before.

## After the run

On the same RTL `make eye EYE_JOBS=3` passed all 480 points in 418 s, least
margin 0.926 ns, and `make flight` on seed 4 passed 25 checks: the golden
image boots to 400000h, the update image to 0, and the update region's
CRC-32 is 558A3076h, which the update engine's RTL verified and marked
(`runs/flight-images.md`).

## Picture

The picture of seed 4 that this run committed was replaced by that of the
seventeenth run (`pnr-17-placement.png`), which keeps one placement picture
in the tree. It showed 10,744 tiles used and 1,688 motion unit cells.
