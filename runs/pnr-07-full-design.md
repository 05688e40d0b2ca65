# Seventh place and route of the whole design

The sixth run's netlist (RTL of commit 58c3f8d, synthesized again at commit
4b2a81c with the same flow) was placed and routed with the router1
algorithm, because router2 had diverged on three of four seeds of that
netlist. Placement is unchanged (`--placer static`, floorplan applied, same
seeds). Only the router differs.

## Result

Router1 finished on seeds 1, 2 and 4, including seed 1, which diverged in
router2. Every routed seed meets capture, Ethernet and both returned read
clocks. The processing and SRAM clocks are still missed.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 | Sixth run, seed 4 (router2) |
|---|---|---|---|---|---|
| capture | 75 | 104.8 met | 98.3 met | 101.9 met | 87.0 met |
| processing | 100 | 88.4 | 84.5 | 83.7 | 66.2 |
| SRAM | 160 | 126.3 | 128.6 | 120.3 | 100.0 |
| SRAM A read capture | 160 | 167.9 met | 212.9 met | 214.1 met | 197.8 met |
| SRAM B read capture | 160 | 282.5 met | 284.0 met | 275.9 met | 251.0 met |
| Ethernet | 125 | 179.8 met | 176.0 met | 172.4 met | 119.7 |
| router time (s) | | 2,847 | 923 | 665 | |

Seed 3 was still routing (overuse falling through 34,000 wires after
4,880 s) when this record was written, and is not counted. On seeds 1, 2
and 4 every clock meets hold (worst +347 ps, about 125,900 register inputs
on 9 clocks) and all 51 bounded crossings are within bound (`make signoff
SEEDS="1 2 4"`). The reserved block check passed on every routed seed.
Utilization is that of the sixth run: 59,940 TRELLIS_COMB (71.7%), 58,336
TRELLIS_FF, 161 DP16KD, 110 MULT18X18D, 230 I/O cells.
The placement picture of this run was replaced by that of the eighth run.

## Cause

The limiting paths are the two named in the sixth run, now shorter because
router1 weighs critical nets harder. On seed 1:

    Info:    routing  3.21  3.61 Net capture_abort (80,48) -> (7,48)
    Info:    routing  2.59  7.36 Net u_range.rvp.in_start (7,48) -> (53,52)
    Info:    routing  2.53 10.07 Net u_range.rvp.in_start_LUT4_D_Z[1] (53,52) -> (3,48)
    Info: 1.48 ns logic, 9.84 ns routing

    Info:    routing  7.24  7.63 Net u_sram.g_bank[0].bank_rst (118,72) -> (9,7)

The rotator's in_start was the enable of its wide block-word register,
which pulled the shared LUT 50 columns away. Seed 4 is limited by the
capture abort block reaching the range reorder buffer's write enable, and
seed 2 by the detection unit's difference adder and bank A's write head.

## Next fix

Commit 9d310e4 loads the rotator's block words with every sample (the
generator reads them only with a starting sample, loaded on the same edge),
and releases each SRAM bank from two kept reset copies that leave reset on
the same edge, one for the controller and one for the pad-side flops.
Both pass the phase and SRAM unit tests, lint and six top-level scenarios,
but are not in this run's netlist. The capture abort still needs a copy
per range sub-block.

## Netlist of commit 9d310e4

The same flow on the netlist of commit 9d310e4 (router1, seeds 1 to 4)
routed all four seeds. The processing clock is met on seeds 2 and 3, the
SRAM clock is missed on all four, and capture is missed on seed 1. Hold,
crossing bounds and the reserved block check were not run on these seeds.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| capture | 75 | 70.9 | 109.3 met | 102.5 met | 103.5 met |
| processing | 100 | 92.1 | 104.4 met | 101.3 met | 96.0 |
| SRAM | 160 | 138.4 | 152.3 | 147.4 | 152.0 |
| SRAM A read capture | 160 | 271.7 met | 241.7 met | 186.0 met | 194.1 met |
| SRAM B read capture | 160 | 214.1 met | 308.8 met | 306.2 met | 289.3 met |
| Ethernet | 125 | 174.9 met | 163.3 met | 175.2 met | 165.6 met |
