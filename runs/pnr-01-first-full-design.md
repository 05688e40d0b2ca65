# First place and route of the whole design

The first full-size netlist (synthesized from the tree on top of commit
f824690, every unit in place) packed to 82,820 TRELLIS_COMB of 83,640, 99%
of the device:

    Info:         TRELLIS_COMB:   82820/  83640    99%
    Info:           TRELLIS_FF:   52104/  83640    62%
    Info:               DP16KD:     143/    208    68%
    Info:           MULT18X18D:     110/    156    70%

The static placer spread the cells, but its strict legalisation of 65,173
cells had not finished after 70 minutes, and the run was stopped. No timing
figure came out of it.

## Cause

The engines were 1.5 to 1.75 times their estimates. Per unit, from the
flattened netlist (LUT4 + 2 CCU2C + 2 TRELLIS_DPR16X4):

| Unit | LUT-equivalents | Estimate |
|---|---|---|
| range unit | 16,987 | 9,700 |
| Doppler chain, each | 12,000 | 8,200 |
| azimuth engine, each | 9,200 | 6,200 |
| phase rotator, each of seven | 3,217 | part of the above |
| detection, each | 2,100 | 1,800 |

## Fix

The CORDIC and phase-generator adders were moved onto instantiated carry
cells, with the add/subtract control folded into the carry cell's LUT, and
the FFT butterflies carry their rounding in the adder, clamp only the corner
that can overflow and elaborate to constants where the direction is fixed.
Both stayed bit-exact with the model (`tests/unit/phase`, `tests/unit/fft`,
`tests/unit/engines`). The next netlist packs to 61,555 TRELLIS_COMB (73%)
and 161 DP16KD; see the record of the next run.
