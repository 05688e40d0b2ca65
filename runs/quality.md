# Quality run, full size

Command, from the repository root:

    python3 -m model.quality --config full

Run on 2026-12-21, working tree on top of 00327c5, with the geometry and
scaling of `doc/units/geometry.rst`. It takes about 4 minutes and ended
with `33 passed, 0 failed`. The same command with `--noise 16` was run at
the same time to see the effect of the receiver noise level.

The scene holds seven targets of 200 LSB (H) and 120 LSB (V) from the near
edge (beat -9.2 MHz) to the far edge (+9.2 MHz), each at its own azimuth
position near the block center, and a weak target of 2 LSB at +1.5 MHz.
Thermal noise is 8 LSB rms, and the Doppler centroid is 1.2 kHz (wrap line
635). Loss and phase compare the pass 3 output of the bit-exact chain with
the double-precision focus times the nominal gain of the schedules, at the
peak sample of the double-precision focus. Positions and widths are those
of the double-precision focus, by band-limited interpolation, against
`Layout.position_of`, zero-Doppler time / 100 us, 0.886 x 2048 / (window
samples holding echo) in range and 1.672 sweeps in azimuth.

## Results

| Target | Beat MHz | Line | Sample | Loss dB H / V | Phase deg H / V | Range offset, bins | Azimuth offset, sweeps | Range width / theory | Azimuth width / theory |
|---|---|---|---|---|---|---|---|---|---|
| 0, near edge | -9.20 | 270 | 332 | 0.000 / 0.000 | 0.003 / 0.003 | -0.023 | 0.022 | 1.004 | 0.995 |
| 1 | -6.00 | 532 | 434 | 0.000 / 0.000 | 0.005 / 0.015 | 0.020 | 0.016 | 1.005 | 0.994 |
| 2 | -3.00 | 778 | 373 | 0.000 / 0.001 | 0.005 / 0.003 | 0.010 | -0.030 | 1.004 | 0.994 |
| 3, mid | 0.00 | 1024 | 393 | 0.000 / -0.003 | -0.005 / 0.003 | 0.000 | 0.004 | 1.002 | 0.993 |
| 4 | 3.00 | 1270 | 413 | 0.001 / 0.000 | 0.008 / -0.001 | -0.010 | -0.025 | 1.002 | 0.994 |
| 5 | 6.00 | 1516 | 352 | 0.000 / -0.003 | 0.020 / 0.010 | -0.020 | -0.008 | 1.005 | 0.995 |
| 6, far edge | 9.20 | 1778 | 454 | 0.000 / 0.001 | -0.002 / -0.003 | 0.024 | -0.014 | 1.004 | 0.994 |
| 7, weak | 1.50 | 1147 | 290 / 291 | 0.063 / 0.052 | 0.619 / 0.359 | -0.005 | 0.005 | 1.003 / 1.010 | 0.996 / 1.008 |

Every target meets the 0.5 dB and 3 degree targets. The worst figures are
those of the weak target, 0.063 dB and 0.62 degrees. Every target focuses
within 0.03 cells of its position and within 1% of the theoretical widths.

The worst coefficient fit error is 0.0002 degrees for every generator.

A full-scale target (2,015 LSB, on a bin near the near edge, at the block
center) in a separate run saturates nowhere:

    [ 161.6 s] peak levels: capture 0.514, bank0 0.518, bank1 0.500, bank2 0.534, pass3 0.527
    [ 161.6 s] saturation counts: {'range': 0, 'pass1': 0, 'pass2': 0, 'pass3': 0}

A noise-only block measures what rounding adds to the thermal noise:

    [ 228.0 s] rounding error over thermal noise: bank0 -15.9 dB, bank1 -15.8 dB, bank2 -10.9 dB, pass3 +1.2 dB
    [ 228.0 s] thermal noise 0.63 LSB rms per component at the pass 3 output, image noise +3.63 dB over it

| ADC noise, LSB rms | Worst loss, dB | Worst phase, deg | Pass 3 rounding over thermal | Image noise over thermal |
|---|---|---|---|---|
| 8 | 0.063 | 0.62 | +1.2 dB | +3.63 dB |
| 16 | 0.117 | 0.35 | -4.8 dB | +1.26 dB |

At 8 LSB the rounding floor of the pass 3 output (about 0.7 LSB rms) is as
strong as the thermal noise. This is the cost of a full-scale point target
kept 6 dB below the 18-bit limit, and the geometry page derives it. It does
not move the loss or phase of the weak target out of its limits. At 16 LSB
of receiver noise the image noise floor is within 1.3 dB of thermal.

## Motion at the bounds

Command, from the repository root:

    make quality

Run on 2026-12-23 at commit 55da878 (the same command as above, which now
adds two motion blocks). It took 7 minutes and ended with
`97 passed, 0 failed`: the 33 checks above, unchanged to the last digit,
and 64 motion checks. `python3 -m model.quality --seed N` for seeds 2, 3
and 4 at the same commit also ended with `97 passed, 0 failed`. The same
`make quality` repeated at c6529e5, after the planted-fault option was
added, printed the same figures to the last digit.

`make quality` in the release run of commit d66e1e3 (`runs/release-1.1.md`)
again ended with `97 passed, 0 failed` and the same figures to the last
digit.

The same targets and noise are moved by `y(t) = -10 mm sin(2 pi t / 1 s + phi)`
cross-track and `z(t) = 3.5 mm sin(2 pi t / 1 s + phi)` vertically, the
bounds of the specification's Motion bounds, in a block with `phi = 0` (rate
block, 42.5 mm/s of line of sight at the centre) and one with `phi = pi/2`
(offset block, 6.77 mm). Each block is focused by the bit-exact chain with
the records and without them, and compared with the double-precision focus
of the scene at rest. With the records every target must meet 0.5 dB and
3 degrees. Without them every target must miss a bar by three times or
more (a loss over 1.5 dB or a phase over 9 degrees).

    [ 214.7 s] motion block 'rate': worst record fit error 0.0006 deg, largest |r2| 6331
    [ 325.2 s] motion block 'offset': worst record fit error 0.0012 deg, largest |r2| 20040
    with the records: worst loss 0.113 dB, worst phase 1.311 deg; without them the least miss is 19.4 times a bar (must exceed 3)

Seed 1, loss in dB and phase in degrees, H / V:

| Target | Beat MHz | Rate block, records: loss | phase | Offset block, records: loss | phase | Rate block, no records: loss | Offset block, no records: phase |
|---|---|---|---|---|---|---|---|
| 0, near edge | -9.20 | 0.023 / 0.026 | -0.06 / -0.08 | 0.076 / 0.078 | 1.31 / 1.30 | 37.8 / 37.8 | 58.3 / 58.3 |
| 1 | -6.00 | 0.034 / 0.035 | 0.05 / 0.04 | 0.113 / 0.111 | 1.29 / 1.27 | 43.7 / 44.1 | 61.8 / 61.7 |
| 2 | -3.00 | 0.022 / 0.025 | -0.01 / -0.02 | 0.048 / 0.051 | 1.27 / 1.26 | 40.3 / 39.7 | 66.7 / 66.7 |
| 3, mid | 0.00 | 0.000 / 0.001 | 0.02 / 0.03 | -0.002 / 0.001 | 1.23 / 1.23 | 38.8 / 38.8 | 68.7 / 68.7 |
| 4 | 3.00 | -0.020 / -0.017 | 0.05 / 0.03 | -0.045 / -0.043 | 1.23 / 1.19 | 33.3 / 33.4 | 72.5 / 72.5 |
| 5 | 6.00 | -0.021 / -0.024 | 0.03 / 0.02 | -0.094 / -0.095 | 1.19 / 1.18 | 37.8 / 38.2 | 74.9 / 74.9 |
| 6, far edge | 9.20 | -0.022 / -0.020 | 0.09 / 0.09 | -0.058 / -0.057 | 1.17 / 1.17 | 49.3 / 50.1 | 77.7 / 77.6 |
| 7, weak | 1.50 | 0.069 / -0.011 | -0.43 / 0.08 | 0.037 / 0.016 | 1.25 / 0.70 | 24.9 / 37.9 | 69.0 / 69.5 |

Without the records the rate block moves every target 2 to 3 sweeps in
azimuth (the specification's 26.7 Hz of Doppler, 2.65 sweeps), so the
sample where the target belongs holds 25 to 50 dB less. The offset block
keeps the targets in place and turns them by 58 to 78 degrees, which is
the two-way phase of the displacement less the curvature over the
exposure. The smallest miss is 58.3 degrees, 19.4 times the phase bar.

With the records the offset block turns every strong target by 1.17 to
1.31 degrees. This is the residual envelope shift of the specification,
half a cycle per bin of shift at most, which it puts at 1.33 degrees. The
far targets turn less, because their echo fills less of the window. The
losses of up to 0.113 dB are the same shift read at a sample up to half a
bin from the peak, which the specification bounds at 0.17 dB. The rate
block leaves at most 0.09 degrees on the strong targets, against 0.39 in
the budget.

| Seed | Worst at rest, dB / deg | Records, worst loss dB | Records, worst phase deg | No records, least miss |
|---|---|---|---|---|
| 1 | 0.063 / 0.62 | 0.113 | 1.31 | 19.4 times |
| 2 | 0.085 / 0.27 | 0.112 | 1.31 | 19.4 times |
| 3 | 0.125 / 0.84 | 0.113 | 1.76 | 19.4 times |
| 4 | 0.125 / 0.44 | 0.113 | 1.31 | 19.4 times |

The worst phase with the records, 1.76 degrees, is the weak target of the
offset block in seed 3, the envelope shift plus the rounding noise that
gave it 0.84 degrees at rest. That leaves 1.24 degrees of the bar, so the
derived bounds hold and the specification's budget (2.34 degrees at the
bounds) is not exceeded.

The check was seen to fail on a planted fault.
`python3 -m model.quality --plant sign` at commit 2ba9739 negates the
records, which doubles the motion instead of removing it, and ended with
`65 passed, 32 failed`: all 32 compensated targets fail, for example

    rate yes   3  H     0.00   58.110  -174.969       0      -4  LOSS OR PHASE
    offset yes   3  H     0.00    0.407   136.549       0       0  LOSS OR PHASE

### First comparison and fix

The first motion run compared the compensated blocks with the focus of the
scene at rest as it stands. The records rotate every sweep by its
line-of-sight phase, the receiver noise included, so the compensated image
carried a different noise field from that truth. The strong targets did
not notice, but the weak target, 40 dB above the noise, was judged on
thermal noise that no focuser removes:

    rate yes   7  V     1.50   -0.024    -1.888       0       0

The truth of a compensated block now adds the double-precision focus of
the same noise through the record phases, in place of its focus without
them (`quality.motion_figures`). The uncompensated blocks keep the truth
at rest, whose noise they share.

| Weak target, phase with the records | Truth at rest | Truth with the noise rotated |
|---|---|---|
| Seed 1, rate block, V | 1.89 deg | 0.08 deg |
| Seeds 1 to 3, rate block, worst | 1.89 deg | 0.75 deg |
| Seeds 1 to 3, both blocks, worst | 1.89 deg | 1.76 deg |

Both ways pass the bars, and the strong targets change by 0.017 degree
and 0.006 dB at most.

## Earlier run and fix

The first full-size run placed the window at the middle of the sweep
(`WINDOW_OFFSET` 226) with the swath centered on the reference delay, so
echo delays ran from -4.75 us to +4.75 us. The RVP rotation shifts each echo
by its delay, and in that arrangement the shift wrapped up to 119 samples of
echo around the window. Those samples then met the pass 2 phase of the
wrong end of the window, and the jump in an off-bin tone spread across the
window. Loss and phase against the double-precision focus were still within
0.14 dB and 0.7 degrees, because both focus the same data, but the range
response of off-bin targets was up to 58% wider than theory:

    1  H    -6.00   532    434   -0.000     0.002  -0.042   0.016   1.400   1.645

The fix moved the window to offset 16 and the reference delay so that
every echo of the swath starts after the window start (0.6 us to 10.1 us),
and gave the RVP rotation a linear term that moves every echo start to the
same 0.6 us. No echo sample wraps since. The price is that a far-range
target has 238 fewer samples of echo, so its range width grows to
1.00 bins, which the theory column includes.

| Figure | Centered window | Window at offset 16 |
|---|---|---|
| Worst range width over 0.886 x 2048 / echo samples | 1.58 | 1.010 |
| Worst range position error, bins | 0.21 | 0.024 |
| Worst azimuth width over theory | 1.012 | 1.008 |
| Worst loss, dB | 0.137 | 0.063 |
| Worst phase, deg | 0.69 | 0.62 |

Before the schedules were derived, the configuration halved every FFT stage,
and the reduced-size run ended with a zero pass 3 output.

## Not checked

The run covers one seed and one Doppler centroid. Targets within half an
exposure of a block edge, where only part of the aperture lies in the block,
are not measured. At the reduced size the azimuth widths are about 20% above
the stationary-phase theory, because the time-bandwidth product is 1.5, so
`python3 -m model.quality --config reduced` reports focus failures there
while loss and phase pass.

The motion run covers sinusoidal motion with a period of 1 s at the
bounds, in two phases, with four seeds and one Doppler centroid. Motion of
other shapes, such as more curvature over the exposure or vibration within
a sweep, is not measured. At
the reduced size the record fit leaves up to 67 degrees (see the geometry
page), so `python3 -m model.quality --config reduced` reports the motion
blocks as failing, and the reduced motion vectors check only the
arithmetic.
