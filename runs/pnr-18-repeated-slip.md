# Eighteenth place and route: the grid moves only on a repeated slip

The netlist of commit a49ae64, synthesized by `make seeds` on 2026-12-26
from 01:38 to 01:46 UTC, placed and routed with the flow of commit 8efca7d.
Seeds 1 to 4 ran in one `make seeds` (01:55 to 03:59), seeds 5 to 8 and 9 to
11 in `flow/pnr.sh` runs side by side with it, and a CI run, the netlist
smoke test and sign-off ran beside them, so every time is a loaded time. No
ECO was made.

## What changed since the seventeenth run

- Without a stop report the capture grid moves only onto a trigger up to 6
  clocks early that repeats the slip of the trigger before it, so a second
  pulse just after the last sweep's trigger no longer moves it and no longer
  voids the next block. A move onto a block boundary starts the armed block
  with or without a report.
- While a report holds, a late trigger moves the count back, which undoes a
  move onto a spurious early trigger (`doc/units/capture.rst`, Block grid).
- The framer holds the slip of the last early trigger (four flip-flops).

## Reserved block plan

The first `make seeds` of a49ae64 stopped in the reserved block plan on every
seed:

    floorplan: carry chain at u_motion.g_counter[1].next_CCU2C_S1_4$CCU2_COMB0 has flip-flops of two resets

The motion unit's shared incrementer feeds the counters of several
registers, each with its own reset. In this synthesis the packer joined the
chain's first four slices to flip-flops of one counter and the next four to
those of another, where earlier netlists had one counter on the whole chain.
The plan places a chain from slice A of fresh tiles, so each of its tiles now
takes the reset of its own flip-flops (commit 8efca7d), and the plan still
stops when one tile would need two. The plan then completed on every seed
(123 of 187 logic tiles of the block).

## Site plans

Thirteen of the fourteen plan placements of seeds 1 to 4 were stopped after
600 s in strict legalisation. Plan seed 101 finished, and seeds 2, 3 and 4
took its plan once all four of their own had been stopped. Of the twelve
plan placements of seeds 5 to 8, plan seeds 105 and 6 finished, and seeds 7
and 8 took seed 1's plan again. Plan seed 105 left strict legalisation after
584 s without a log line, just under the 600 s limit, so some of the stopped
plans may have been slow rather than stuck. Seeds 9, 10 and 11 were started
with `PLAN_FROM=build/pnr/seed5/hard_plan.json`.

## Result

| Seed | Site plan | Wire length after placement | Router1 (s) | Processing, 100 MHz | SRAM, 160 MHz | Capture, 75 MHz | Ethernet, 125 MHz |
|---|---|---|---|---|---|---|---|
| 1 | 101 | 677,112 | 3,556 | 98.57 (missed) | 177.05 | 82.85 | 176.40 |
| 2 | seed 1's | 660,366 | 1,286 | 99.70 (missed) | 189.21 | 93.75 | 177.30 |
| 3 | seed 1's | 659,484 | 1,213 | 99.77 (missed) | 148.24 (missed) | 90.49 | 168.49 |
| 4 | seed 1's | 664,688 | 1,447 | 95.76 (missed) | 176.43 | 86.67 | 179.02 |
| 5 | 105 | 611,719 | 1,850 | 101.18 | 179.89 | 84.83 | 178.44 |
| 6 | 6 | 652,664 | 1,721 | 98.51 (missed) | 182.98 | 93.90 | 172.21 |
| 7 | seed 1's | 667,316 | 1,730 | 95.34 (missed) | 187.79 | 98.77 | 176.74 |
| 8 | seed 1's | 677,232 | 1,637 | 99.52 (missed) | 183.08 | 77.57 | 172.06 |
| 9 (shipping) | seed 5's | 575,237 | 1,368 | 105.00 | 192.38 | 102.39 | 169.64 |
| 10 | seed 5's | 584,743 | 1,390 | 102.31 | 176.03 | 92.11 | 175.78 |
| 11 | seed 5's | 579,675 | 1,301 | 101.26 | 186.05 | 93.64 | 179.18 |

The returned SRAM read clocks of both banks reach at least 210.7 MHz
against 160 MHz on every seed.

`flow/timing_report.py 1 2 3 4 5 6 7 8 9 10 11 --ship 9` printed
"timing sign-off: PASS, shipping seed 9, 3 other seed(s) with every clock
met".

Every seed uses 62,627 TRELLIS_COMB (74%, with the reserved block's
placeholders), 63,402 TRELLIS_FF, 621 TRELLIS_RAMW, 180 DP16KD and 110
MULT18X18D, against 62,674 and 63,403 in the seventeenth run.

The processing misses follow the plan. The six seeds on plan 101 place
659,484 to 677,232 of wire and reach 95.3 to 99.8 MHz, and seed 6 on its own
plan placed 652,664 and reached 98.51 MHz. The four seeds on plan 105 place
575,237 to 611,719, as the seventeenth run did (561,947 to 607,989), and all
four meet every clock, processing at 101.18 to 105.00 MHz. Each missing seed
fails on a different path, mostly routing across the device (seed 2: the
Doppler reorder FIFO's read pointer; seed 3: the bank slice's output data;
seed 4: the sequencer's pass flag). The worst processing path of seeds 5 and
9 runs from the register port's SPI address through the read decode into a
control unit flop (seed 9: 9.52 ns with 7.87 ns of routing).

## Sign-off

| Seed | Hold | Routed crossings | Read capture FIFO, least slack |
|---|---|---|---|
| 5 | 0 failed of 132,097 register inputs on 10 clocks | 92 of 92 within bound | 6.795 ns (bank A group 3) |
| 9 | 0 failed of 132,097 | 92 of 92 | 6.720 ns (bank A group 5) |
| 10 | 0 failed of 132,097 | 92 of 92 | 6.245 ns (bank A group 5) |
| 11 | 0 failed of 132,097 | 92 of 92 | 7.183 ns (bank A group 5) |

Seeds 1 to 4 and 6 to 8, which missed a clock, were not signed off.

## After the run

`make flight SEED=9` passed 25 checks: the golden image boots to 400000h,
the update image to 0, and the update region's CRC-32 is A027B416h, which
the update engine's RTL verified and marked (`runs/flight-images.md`). Seed
5 passed the same checks. The eye grid was not run again, because the SRAM
RTL is that of commit 8492c5e. `make netlist` on a49ae64 passed 62 checks
(`runs/netlist-smoke.md`).

`make seeds` with seeds 1 to 4, its default until this run, printed
"timing sign-off: FAIL, shipping seed 4, 0 other seed(s) with every clock
met" on this netlist, because all four missed the processing clock on plan
101. The shipping seed is now 9, and `SEEDS` in the Makefile names seeds 5,
9, 10 and 11. Seeds 9, 10 and 11 need `PLAN_FROM` with seed 5's plan to
repeat this run, and seed 5 needs plan seed 105 to finish within the stall
limit.

## Picture

The picture of seed 9 that this run committed was replaced by that of the
nineteenth run (`pnr-19-placement.png`), which keeps one placement picture
in `runs/`.
