# Fifteenth place and route: four seeds in one run

The seeds piece of `make release` on a clean clone of commit 8389d98 with
an empty `build/` and `PNR_TIME_LIMIT=6000`, 2026-12-24 18:30 to 20:15 UTC.
The netlist, CI, coverage and full-length pieces ran beside it, so every
time is a loaded time.

## What changed since the fourteenth run

- The site plan watches its own placement and plans again from plan seed
  n + 100 when the static placer's strict legalisation stops progressing
  (`doc/floorplan.rst`). On the fourteenth run's netlist seed 4 stalled
  again with plan seed 4 (stopped after 300 s) and planned from plan seed
  104, and its final placement then legalised and started routing
  (wire length 591,565); that run was stopped to make room for this one.
  In this run every seed planned from its own seed, and no plan stalled.
- A register slice between the scheduler and each bank's write queue,
  after seed 1's processing path of the fourteenth run.
- Detection takes the log table and the offset subtraction in two
  register steps, after seed 2's processing path.
- The eye trainer gained register steps in its match, run count and
  alignment (`doc/units/sram.rst`, Resources and timing), after seed 2's
  SRAM path.

## Result

| Seed | 1 | 2 | 3 | 4 (shipping) |
|---|---|---|---|---|
| Wire length after placement | 542,391 | 583,255 | 567,308 | 572,593 |
| Router1 time (s) | 835 | 1,224 | 1,275 | 2,813 |
| Processing, 100 MHz | 86.7 | 103.3 | 98.4 | 104.4 |
| SRAM, 160 MHz | 173.4 | 155.5 | 165.1 | 178.9 |
| Capture, 75 MHz | 92.6 | 81.7 | 93.3 | 99.4 |
| Ethernet, 125 MHz | 171.4 | 175.2 | 176.1 | 172.7 |
| Read capture A / B, 160 MHz | 313.4 / 337.6 | 271.8 / 291.0 | 299.2 / 317.6 | 314.7 / 321.5 |

All four seeds placed and routed in one `make seeds` for the first time
on the eye RTL, in 6,320 s with the plans. The shipping seed 4 meets every
clock. Seeds 1, 2 and 3 each miss one clock, so `flow/timing_report.py`
printed "timing sign-off: FAIL, shipping seed 4, 0 other seed(s) with every
clock met", and the piece failed. Every seed uses 62,410 TRELLIS_COMB
(74%, with the reserved block's placeholders), 62,933 TRELLIS_FF, 621
TRELLIS_RAMW, 180 DP16KD and 110 MULT18X18D.

Critical paths of the missed clocks:

| Seed | Clock | Path | Total | Routing |
|---|---|---|---|---|
| 1 | processing | SPI slave address flop through the eye register read mux and the event push into the event queue (20 cells with a 16-bit carry chain) | 11.53 ns | 9.22 ns |
| 2 | SRAM | bank A `checked_data` at X10/Y76 to `return_data` at X81/Y8, flop to flop across the device | 6.43 ns | 6.04 ns |
| 3 | processing | channel 1 Doppler chain, the reorder output FIFO's valid through `phase_b`'s ready and coefficient handshake (8 LUTs) | 10.16 ns | 8.14 ns |

Seed 4's worst processing path (9.58 ns, 7.39 ns routing) ends at the
clock enable of a spare flip-flop of the reserved block, which shares its
slice's clock enable net with a unit flip-flop, so the unit flip-flop has
the same path. Its worst SRAM path runs from a `DELAYF` move copy to its
I/O cell (5.59 ns, 5.09 ns routing).

The wire length after placement, 542,391 to 583,255, is within the range
of the fourteenth run (559,957 to 576,647). Router1 took 835 to 1,275 s
on seeds 1 to 3 and 2,813 s on seed 4, whose overuse rose from about 11,600
to 13,500 wires between 2,100 and 2,650 s before it converged.

## Sign-off

The sign-off piece on the four routed designs: 0 hold failures on 130,944
to 130,960 register inputs of 10 clocks, and 88 of 88 bounded crossings
within bound on every seed. The read capture FIFO totals of seed 1 are
3.731 to 5.306 ns against the 12.5 ns read offset.

## Seed 1 and 3 after the release run

Seeds 1 and 3 alone on commit 921926b, with the counter clear decode
registered and the slice before phase B, on a clean clone beside the
release run's full-length piece:

| Seed | 1 | 3 |
|---|---|---|
| Plan seed | 1 | 103 (plan seed 3 stalled in strict legalisation, stopped after 600 s) |
| Wire length after placement | 558,893 | 575,830 |
| Router1 time (s) | 855 | 1,109 |
| Processing, 100 MHz | 89.3 | 104.4 |
| SRAM, 160 MHz | 209.3 | 197.6 |
| Capture, 75 MHz | 93.4 | 96.2 |
| Ethernet, 125 MHz | 171.6 | 173.6 |

Seed 3 now meets every clock; its worst processing path is in the motion
unit (`held` to `held_next`, 9.58 ns, 7.57 ns of routing). Seed 1's
processing path moved: it now runs from channel 1's Doppler phase A FIFO
read pointer to that FIFO's block RAM address, 11.19 ns with 10.0 ns of
routing and three LUTs, so the site plan put that block RAM far from its
logic. The path of the release run (the SPI address into the counters) is
not the worst path any more. Seeds 2 and 4 were not run on this commit.

## Picture

The picture of seed 4 that this record named was replaced by
`pnr-16-placement.png`. It showed one color per unit, the motion unit in
crimson in the reserved block and the placeholders in pale green
(`flow/placement_dump.py` and `flow/placement_png.py`, 10,744 tiles used,
1,682 motion unit cells).
