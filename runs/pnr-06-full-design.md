# Sixth place and route of the whole design

The netlist of commit 58c3f8d carries everything that the fifth run named:
the butterfly operand registers, the control unit's registered compares and
table RAM outputs, the Ethernet FIFO flags, the end of pass 3 held until the
engines are empty, the reserved block cut to 12 rows, the SRAM stage lock one
clock group per logic tile, and one copy per unit of the 16 processing-clock
flops whose loads span units (`flow/replicate.py`). Four seeds ran side by
side with `--placer static --router router2`, floorplan applied.

| Resource | Fifth run (8e2e8b0) | Sixth run (58c3f8d) |
|---|---|---|
| TRELLIS_COMB with the reserved block | 60,687 (72.6%) | 59,940 (71.7%) |
| TRELLIS_FF | 55,662 | 58,336 |
| DP16KD | 161 | 161 |
| MULT18X18D | 110 | 110 |

## Result

Seed 4 routed completely in 83 router iterations and passed the placement
validity check. Seeds 1, 2 and 3 reached their lowest overuse (about 7,000,
8,000 and 3,100 wires) and diverged, and were stopped. The router then
failed to converge on three of four seeds, as in the fifth run.

| Clock | Target (MHz) | Seed 4 | Fifth run, seed 2 |
|---|---|---|---|
| capture | 75 | 87.0 met | 79.8 met |
| processing | 100 | 66.2 | 74.2 |
| SRAM | 160 | 100.0 | 135.7 |
| SRAM A read capture | 160 | 197.8 met | 213.8 met |
| SRAM B read capture | 160 | 251.0 met | 250.1 met |
| Ethernet | 125 | 119.7 | 111.9 |

On seed 4 every clock meets hold (worst +347 ps, 116,468 processing-clock
register inputs among them) and all 51 bounded crossings are within bound
(`make signoff` checks, 111 crossings listed). The floorplan check passed
with no design cell in the reserved block. The bitstream packs
(`ecppack --compress`, 1.7 MB). The placement picture of this seed was replaced by that of the seventh run.

## Cause

The processing clock is still limited by the capture abort reaching the
range unit's phase rotator. The flop stays on its own copy because the range
unit takes all its loads, and the placer put it 57 columns from the rotator:

    Info:   clk-to-q  0.40  0.40 Source u_ctrl.u_seq.capture_abort_block_TRELLIS_FF_Q.Q
    Info:    routing  6.62  7.01 Net capture_abort_block[0] (84,62) -> (27,21)
    Info:    routing  2.62 10.81 Net u_range.rvp.in_start (31,21) -> (33,57)
    Info:    routing  3.04 14.04 Net u_range.rvp.in_start_LUT4_D_Z[1] (33,57) -> (21,15)
    Info: 1.48 ns logic, 13.63 ns routing

The SRAM clock is limited by bank A's reset flop, placed at the far side of
the device, reaching the enable group flops beside the pads:

    Info:    routing  9.32  9.71 Net u_sram.g_bank[0].bank_rst (116,80) -> (5,38)

Both are routes of a single flop across the device, so the figures swing
with placement between seeds (74.2 against 66.2 MHz, 135.7 against
100.0 MHz).

## Next fix

Register the capture abort and the bank reset beside their loads, with a
second kept release stage for the bank reset next to its pins and a check
that the abort still meets the samples it must drop, and register the
rotator's shared ready and block-word enable apart. Router congestion on
three of four seeds remains the obstacle to a four-seed table. Two seeds with
the router1 algorithm (seeds 1 and 3, `ROUTER=router1 flow/pnr.sh`) were
started on this netlist and had not finished routing when the session's runs
ended.
