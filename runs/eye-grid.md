# SRAM read eye grid

`make eye` runs the SRAM unit testbench (`tests/unit/sram/eye`, 16 lines of
32 samples) once for every point of the read eye grid, four runs side by
side. At each point both banks train from reset, every lane's setting and
sample instant are judged, and a block is captured into bank A and moved
through passes 1 to 3, with pass 1 of a second block in bank B. The grid is:

| Knob | Values |
|---|---|
| returned clock insertion delay (`+return_insertion_ns=`) | 0 to 6 ns in steps of 0.5 ns, and 1.4, 2.3 and 2.7 ns |
| chip 1 skew against chip 0 (`+chip_skew_ns=`) | −0.7, −0.4, 0, +0.4, +0.7 ns |
| `DELAYF` tap (`+delayf_tap_ps=`) | 20, 25, 30 ps |
| returned clock duty cycle (`+return_duty=`) | 45%, 55% |

The SRAM model's window at the capture flop is 3.45 ns wide (Top-level
testbench, SRAM model and returned clocks), so a lane's margin is the
distance of its sample instant from the nearer end of that window. Both runs
below were made on the working tree on top of commit bb5f0fd with the read
eye training RTL, before it was committed, and the RTL changed between them.

## First run: the placement bound missed by up to 7 ps

The first run took 286 s. 460 of the 480 points passed every check, and at
every point both banks trained, every lane sampled inside its window and the
data of every pass was exact. The 20 failing points each failed one check,
the placement bound of the training (SRAM unit document, Read eye training,
Results): a lane's sample instant must lie at least (ceil(w/2) − 1) taps from
either end of the window. It was missed by 4 ps at 0 and 5.5 ns (30 ps, 45%)
and by 7 ps at 2.0 and 2.3 ns (30 ps, 55%), at every skew.

```
eye summary: insertion 0.00 skew 0.00 tap 30 duty 45 result train chip0 F107 w116 L10 chip1 R37 w115 L9 late1 margin 1.706 slack -0.004
FAIL: eye: every instant at least (ceil(w/2) - 1) taps inside the window (least slack -0.004 ns)
```

At a 30 ps tap and a 45% or 55% duty cycle one seam overlaps by
127 × 0.030 − 2.8125 = 0.9975 ns, 33.25 taps, and the training skipped 34
taps there. The first counted position after the seam then lay only
34 × 0.030 − 0.9975 = 0.0225 ns from the last counted position before it, not
a whole tap, so a run across that seam was up to 7.5 ps shorter than its
count said. The same run also counted runs as narrow as 83 taps at 30 ps,
where the read budget states at least 93: an eye that starts inside the high
seam's overlap of 12.4 taps was cut into two runs, because the passing
falling positions at delays 117 to 127 come before u = 0 on the ring and the
failing rising positions 0 and 1 lie between them and the rest of the eye.

## Second run: every point passed

On the changed RTL the grid took 252 s, and all 480 points passed every
check. The least slack against the placement bound was +1 ps, no run counted
fewer than 93 taps, and the least margin was 0.926 ns (3.0 ns, −0.7 ns,
20 ps, 45%), against the 0.93 ns that the read budget gives for the narrowest
counted run.

```
least margin 0.926 ns, least slack against the training's bound 0.001 ns
480 passed, 0 failed
```

Each cell below gives the skews of the five that passed, then the least
margin of any lane in ns over the five.

| Insertion (ns) | 20 ps, 45% | 20 ps, 55% | 25 ps, 45% | 25 ps, 55% | 30 ps, 45% | 30 ps, 55% |
|---|---|---|---|---|---|---|
| 0.0 | 5/5, 1.24 | 5/5, 0.93 | 5/5, 1.48 | 5/5, 1.15 | 5/5, 1.69 | 5/5, 1.39 |
| 0.5 | 5/5, 1.25 | 5/5, 0.97 | 5/5, 1.48 | 5/5, 1.15 | 5/5, 1.71 | 5/5, 1.40 |
| 1.0 | 5/5, 1.08 | 5/5, 1.21 | 5/5, 1.42 | 5/5, 1.20 | 5/5, 1.69 | 5/5, 1.40 |
| 1.4 | 5/5, 0.94 | 5/5, 1.24 | 5/5, 1.22 | 5/5, 1.40 | 5/5, 1.53 | 5/5, 1.42 |
| 1.5 | 5/5, 0.94 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.45 | 5/5, 1.49 | 5/5, 1.46 |
| 2.0 | 5/5, 0.94 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.50 | 5/5, 1.41 | 5/5, 1.71 |
| 2.3 | 5/5, 0.93 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.50 | 5/5, 1.41 | 5/5, 1.71 |
| 2.5 | 5/5, 0.93 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.47 | 5/5, 1.40 | 5/5, 1.71 |
| 2.7 | 5/5, 0.93 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.47 | 5/5, 1.40 | 5/5, 1.71 |
| 3.0 | 5/5, 0.93 | 5/5, 1.24 | 5/5, 1.17 | 5/5, 1.47 | 5/5, 1.40 | 5/5, 1.70 |
| 3.5 | 5/5, 0.93 | 5/5, 1.25 | 5/5, 1.17 | 5/5, 1.47 | 5/5, 1.39 | 5/5, 1.71 |
| 4.0 | 5/5, 0.93 | 5/5, 0.99 | 5/5, 1.17 | 5/5, 1.31 | 5/5, 1.38 | 5/5, 1.62 |
| 4.5 | 5/5, 0.93 | 5/5, 0.93 | 5/5, 1.17 | 5/5, 1.18 | 5/5, 1.38 | 5/5, 1.39 |
| 5.0 | 5/5, 1.24 | 5/5, 0.93 | 5/5, 1.17 | 5/5, 1.18 | 5/5, 1.40 | 5/5, 1.40 |
| 5.5 | 5/5, 1.24 | 5/5, 0.93 | 5/5, 1.48 | 5/5, 1.15 | 5/5, 1.71 | 5/5, 1.39 |
| 6.0 | 5/5, 1.24 | 5/5, 0.93 | 5/5, 1.48 | 5/5, 1.15 | 5/5, 1.71 | 5/5, 1.39 |

| Tap | Least width | Greatest width | Least margin |
|---|---|---|---|
| 20 ps | 93 taps | 128 taps | 0.926 ns |
| 25 ps | 93 taps | 128 taps | 1.153 ns |
| 30 ps | 93 taps | 115 taps | 1.381 ns |

The eight lanes of one chip, four in each bank, trained alike at every
point, because the model gives every pin of a chip the same window. At 69
points bank A's chips trained to different edges, 264 of the 7,680 lanes
were marked late, and every lane latency was 9 or 10.

Chip 0 and chip 1 of bank A at 20 ps and 45% (edge, delay, run width in
taps), and the least margin in ns:

| Insertion (ns) | skew −0.7 | skew −0.4 | skew 0 | skew +0.4 | skew +0.7 |
|---|---|---|---|---|---|
| 0.0 | R43 w125 / R64 w128, 1.24 | R43 w125 / R63 w127, 1.24 | R43 w125 / R44 w125, 1.24 | R43 w125 / F117 w125, 1.24 | R43 w125 / F102 w125, 1.24 |
| 1.0 | R64 w128 / R73 w109, 1.08 | R64 w128 / R66 w124, 1.24 | R64 w128 / R64 w128, 1.60 | R64 w128 / R64 w128, 1.45 | R64 w128 / R59 w125, 1.25 |
| 1.4 | R65 w125 / R86 w94, 0.94 | R65 w125 / R76 w104, 1.04 | R65 w125 / R66 w124, 1.24 | R65 w125 / R64 w128, 1.25 | R65 w125 / R64 w128, 1.25 |
| 2.3 | R95 w94 / F38 w94, 0.93 | R95 w94 / R116 w94, 0.94 | R95 w94 / R96 w94, 0.94 | R95 w94 / R78 w99, 0.95 | R95 w94 / R71 w114, 0.95 |
| 2.7 | R115 w94 / F58 w94, 0.93 | R115 w94 / F43 w94, 0.93 | R115 w94 / R116 w94, 0.94 | R115 w94 / R96 w94, 0.94 | R115 w94 / R81 w94, 0.94 |
| 3.5 | F62 w94 / F64 w128, 0.93 | F62 w94 / F64 w128, 0.93 | F62 w94 / F63 w94, 0.93 | F62 w94 / F43 w94, 0.93 | F62 w94 / R121 w94, 0.93 |
| 6.0 | F123 w125 / R64 w128, 1.24 | F123 w125 / R52 w124, 1.24 | F123 w125 / F125 w124, 1.24 | F123 w125 / F105 w124, 1.24 | F123 w125 / F90 w124, 1.24 |

The same at 30 ps and 55%:

| Insertion (ns) | skew −0.7 | skew −0.4 | skew 0 | skew +0.4 | skew +0.7 |
|---|---|---|---|---|---|
| 0.0 | F117 w94 / R47 w95, 1.42 | F117 w94 / R38 w94, 1.39 | F117 w94 / F117 w93, 1.39 | F117 w94 / F104 w93, 1.40 | F117 w94 / F94 w93, 1.41 |
| 1.0 | R52 w104 / R70 w115, 1.54 | R52 w104 / R60 w115, 1.54 | R52 w104 / R52 w105, 1.54 | R52 w104 / R44 w93, 1.41 | R52 w104 / F127 w93, 1.40 |
| 1.4 | R59 w115 / R83 w115, 1.71 | R59 w115 / R73 w115, 1.71 | R59 w115 / R60 w115, 1.72 | R59 w115 / R52 w105, 1.57 | R59 w115 / R47 w95, 1.42 |
| 2.3 | R89 w115 / R113 w115, 1.71 | R89 w115 / R103 w115, 1.71 | R89 w115 / R90 w114, 1.72 | R89 w115 / R77 w114, 1.72 | R89 w115 / R67 w115, 1.72 |
| 2.7 | R103 w114 / R127 w114, 1.71 | R103 w114 / R117 w114, 1.71 | R103 w114 / R103 w115, 1.71 | R103 w114 / R90 w114, 1.71 | R103 w114 / R80 w114, 1.71 |
| 3.5 | F36 w115 / F60 w115, 1.71 | F36 w115 / F50 w115, 1.71 | F36 w115 / F37 w114, 1.71 | F36 w115 / R117 w114, 1.71 | F36 w115 / R107 w114, 1.71 |
| 6.0 | F108 w93 / R39 w93, 1.40 | F108 w93 / F122 w93, 1.39 | F108 w93 / F109 w93, 1.40 | F108 w93 / F96 w94, 1.40 | F108 w93 / F86 w94, 1.40 |

## Run on commit ac0b678

After the trainer's centring gained a register step, `make eye
EYE_JOBS=10` on the RTL and tests of commit ac0b678 took 112 s: all 480 points
passed every check, with the same least margin, 0.926 ns, the same least
slack against the placement bound, 0.001 ns, and the same least counted
run, 93 taps.

## Run on commit 8389d98

After the trainer's match, run count and alignment gained register steps
(the lane copy of the FIFO outputs moves the check window and the result one
cycle later), `make eye EYE_JOBS=3` on commit 8389d98 took 366 s beside a
release run: all 480 points passed every check, with the same least margin,
0.926 ns, least slack against the placement bound, 0.001 ns, and least
counted run, 93 taps, over 7,680 lane settings.

## Run on commit 8492c5e

After the read delay training gained a second training write, `make eye
EYE_JOBS=3` on commit 8492c5e took 418 s beside two place-and-route runs:
all 480 points passed every check, with the same least margin, 0.926 ns,
least slack against the placement bound, 0.001 ns, and least counted run,
93 taps, over 7,680 lane settings.

`tests/unit/sram/eye` writes the tables of every insertion delay into
`build/unit/sram/eye/grid.md`, and every lane of every point, with its sample
instant and its distance from both ends of the window, into `grid.csv`.

## Not covered

The model gives every pin of a chip one window and every `DELAYF` one tap,
so the grid does not show a lane whose pins differ, or taps that spread
across a lane. The `DELAYF` model has no insertion delay at setting 0 and
does not glitch while it moves. The duty cycle of 50% is not in the grid;
one point of the unit test in CI uses it.
