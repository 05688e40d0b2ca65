# Seventeenth place and route: the grid follows reported stops

`make seeds` on the netlist of commit 236efb6 (RTL of e77a66e, whose later
commit changes only a simulation check), 2026-12-25 20:41 to 22:19 UTC, with
the capture suite, a clean-clone CI run and `make netlist` beside it, so
every time is a loaded time. No ECO was made.

## What changed since the sixteenth run

- The watchdog reports every stop of the ADC clock of three capture clocks
  or more under its 2 µs time-out, from a second synchronized beat of the
  capture clock divider. The report voids the block in capture with cause 1
  while it has window samples to come.
- After a report the grid follows a trigger up to 160 clocks off its
  counted sweep start, also in a block's last sweep, where the trigger starts
  the armed block. Without one it follows only a trigger up to 6 clocks off,
  so a spurious trigger further off no longer moves it
  (`doc/units/capture.rst`, Block grid).
- The gearbox's words pass six registers before the framer, so that the
  report comes first.

## Site plans

Eleven of the fourteen plan placements stalled in the static placer's
strict legalisation and were stopped after 600 s each. Seed 1 planned from
plan seed 201, seed 2 from 102 and seed 3 from 303. All four plan seeds of
seed 4 stalled, and seed 4 took seed 2's plan through the fallback of
`flow/pnr.sh`, inside the one `make seeds`, which ran 98 minutes.

## Result

| Seed | 1 | 2 | 3 | 4 (shipping) |
|---|---|---|---|---|
| Site plan | plan seed 201 | plan seed 102 | plan seed 303 | seed 2's |
| Wire length after placement | 585,929 | 607,989 | 561,947 | 604,655 |
| Router1 time (s) | 1,353 | 1,370 | 1,431 | 1,619 |
| Processing, 100 MHz | 103.8 | 105.3 | 102.7 | 112.4 |
| SRAM, 160 MHz | 181.7 | 195.3 | 189.2 | 183.7 |
| Capture, 75 MHz | 83.2 | 86.4 | 100.4 | 97.1 |
| Ethernet, 125 MHz | 165.8 | 180.5 | 174.6 | 171.9 |
| Read capture A / B, 160 MHz | 271.4 / 307.9 | 212.8 / 291.0 | 294.6 / 284.2 | 271.1 / 316.2 |

`flow/timing_report.py 1 2 3 4 --ship 4`, run by `make seeds`, printed
"timing sign-off: PASS, shipping seed 4, 3 other seed(s) with every clock
met".

Every seed uses 62,674 TRELLIS_COMB (74%, with the reserved block's
placeholders), 63,403 TRELLIS_FF, 621 TRELLIS_RAMW, 180 DP16KD and 110
MULT18X18D, against 62,582 and 63,162 in the sixteenth run. The worst
processing path of seed 3 starts at the sequencer's `miss_bank` (9.74 ns,
7.55 ns of routing), and that of seed 4 at bank B's ready synchronizer
(8.90 ns, 7.42 ns of routing).

## Sign-off

| Seed | Hold | Routed crossings | Read capture FIFO, least slack |
|---|---|---|---|
| 1 | 0 failed of 132,100 register inputs on 10 clocks | 92 of 92 within bound | 6.841 ns (bank A group 5) |
| 2 | 0 failed of 132,111 | 92 of 92 | 6.662 ns (bank A group 5) |
| 3 | 0 failed of 132,103 | 92 of 92 | 6.629 ns (bank A group 5) |
| 4 | 0 failed of 132,111 | 92 of 92 | 7.016 ns (bank A group 3) |

The two new crossings are the watchdog's beat into the processing domain
and the stop report back into the capture domain.

## After the run

`make flight` on seed 4 passed 25 checks: the golden image boots to
400000h, the update image to 0, and the update region's CRC-32 is
2F101B7Bh, which the update engine's RTL verified and marked. The eye grid
was not run again, because the SRAM RTL is that of commit 8492c5e.

## Picture

`pnr-17-placement.png` shows seed 4, one color per unit, the motion unit in
crimson in the reserved block and the placeholders in pale green
(`flow/placement_dump.py` and `flow/placement_png.py`, 10,741 tiles used,
1,680 motion unit cells).
