# Fourth place and route of the whole design

The netlist of commit 0da8a11 carries the fixes named after the third run:
no reset on the SRAM data-pin I/O registers, a local release of the
processing reset for every unit, registered readiness in the phase
rotators, FFTs, range unit and detection, and one copy per channel of the
read, coefficient and image streams. It also carries the returned SRAM read
clocks with their locked capture flip-flops, the new pin plan and the
reserved floorplan block. Four seeds ran side by side with
`--placer static --router router2` (`flow/pnr.sh`, floorplan applied).

| Resource | Third run (03720e6) | Fourth run (0da8a11) |
|---|---|---|
| TRELLIS_COMB, design | 62,314 (74.5%) | 63,545 (76.0%) |
| TRELLIS_COMB with the reserved block | | 65,721 (78.6%) |
| TRELLIS_FF, design | 48,888 | 53,092 |
| DP16KD | 161 | 161 |
| MULT18X18D | 110 | 110 |

## Result

No seed finished routing. Placement took about 50 minutes a seed on the
loaded machine. The router then reached its lowest overuse after about 35
iterations and diverged from there:

    seed 4: iter=35 overused=296   iter=55 overused=1169   iter=72 overused=10058
    seed 1: iter=17 overused=4351  iter=32 overused=13768
    seed 3: iter=20 overused=2199  iter=40 overused=14319

Seed 2 was stopped in its third router iteration and placed again without
routing to give the placement picture and the floorplan check. The runs
were stopped after about 75 minutes of routing. The figures below are
nextpnr's estimates after placement, not routed figures.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Third run, routed |
|---|---|---|---|---|---|---|
| capture | 75 | 79.7 | 75.8 | 65.9 | 84.8 | 90.9, 95.8 |
| processing | 100 | 56.8 | 60.7 | 62.5 | 57.9 | 67.2, 68.1 |
| SRAM | 160 | 91.7 | 117.7 | 112.0 | 90.0 | 66.1, 59.5 |
| SRAM A read capture | 160 | 134.0 | 160.7 | 150.2 | 117.4 | none |
| SRAM B read capture | 160 | 170.9 | 153.1 | 205.8 | 146.1 | none |
| Ethernet | 125 | 136.9 | 130.1 | 148.1 | 140.0 | 129.1, 136.3 |

## Placement of seed 2

A placement picture of seed 2, placed without routing, was kept here until the sixth run replaced it (orange range
unit, dark and light blue H and V Doppler chains, dark and light pink H and
V azimuth engines, amber SRAM controllers, green capture, purple register
port, black Ethernet, grey the rest of each channel, detection included, pale green the reserved block). The
floorplan check of that placement passed:

    placeholders in the reserved block: 4352
    design cells in the reserved block: 0
    phase generator g_channel[0].u_azimuth.phase_c: 4525 cells, centre (48, 21), 64 tiles from the block
    phase generator g_channel[1].u_doppler.phase_a: 4400 cells, centre (31, 57), 44 tiles from the block
    phase generator u_range.rvp: 4823 cells, centre (29, 27), 76 tiles from the block

The seven phase generators lie 44 to 79 tiles from the block, and the V
channel's generators are not in the right half, so the block is free but
not beside them.

## Cause

The SRAM clock estimate after placement rose from 83 MHz (third run, seed
1) to between 90 and 118 MHz once the I/O registers lost their reset. The processing clock estimate did not rise,
while every processing unit meets 133 MHz out of context except the azimuth
engine on one seed, so the limit lies between units, where the placer has
spread the H and V engines across the whole device. The static placer
reports the LUT group at 78.6% before spreading against its 70% target, and
the router diverges instead of clearing the last few hundred overused wires.
Routing congestion is now the first obstacle.

## Next fix

LUT reductions with a reason of their own in the largest units (the range
unit is 12,016 LUT-equivalents against an estimate of 9,700), a smaller
reserved block only if the upgrade's needs allow it, and a floorplan that
keeps each channel's engines together, which the placers do not do with
region constraints (`runs/floorplan-regions.md`). None of this has been run.
The routed hold and crossing checks need a routed seed and were not run on
this netlist.

The RTL committed after this run differs from its netlist in two places that
were not placed: the trigger is sampled by one flip-flop instead of two, and
every reset synchronizer is kept apart in synthesis, so the two SRAM banks no
longer share bank A's reset flop.
