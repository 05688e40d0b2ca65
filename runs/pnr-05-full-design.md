# Fifth place and route of the whole design

The fourth run placed but did not route on any seed. Two causes were found in
the netlist before this run, and both were fixed in the flow.

## Causes found in the netlist

**Carry chain ends.** nextpnr gives every CCU2C chain with a constant carry-in
a feed-in cell and every chain with a connected carry-out a feed-out cell,
even when nothing reads the carry-out. The netlist of 0da8a11 had 1,431
chains of each kind, 2,862 extra CCU2C or 5,724 LUT sites:

    Info:          RAMW LUTs:   1598/20910     7%      (before packing, 60,028 LUT4)
    Info:         TRELLIS_COMB:   63579/  83640    76%  (after packing)

`flow/carry_ends.py` now runs after synthesis. It ties unread carry-outs to
x, and opens the constant carry-in of a chain whose first sum is unread,
after setting its first half never to propagate and to generate the carry
that the constant gave. Each cell is checked by enumerating its first half,
and `tests/unit/edits` proves the edit with a SAT miter. The packed design
fell from 63,579 to 58,445 TRELLIS_COMB.

**Merged copies.** Yosys `opt_merge` folded every flop that had been copied
on purpose back into one. The twelve per-unit processing reset releases were
one flop with 6,653 loads (`g_channel[0].u_azimuth.fft.g_stage[0].bfly.rst`),
the SRAM output enable tree of 8, 72 and 72 flops was one flop at each level
driving all 72 pads of a bank, and the engine abort was one flop driving
both channels. Synthesis now maps the flops behind every kept wire to
single-bit cells and marks them keep (`flow/synth.tcl`), the sequencer gives
the engine abort seven kept copies, and `flow/place_capture.py` also locks
the SRAM output stage flops beside their I/O cells, one clock group per
logic tile.

Placement estimates of the processing clock did not move with the reset fix
(about 63 MHz on the netlists of 0da8a11 and 8e2e8b0), so its limit lies in
other paths, listed below.

## Result

The netlist of commit 8e2e8b0 was placed with four seeds side by side
(`--placer static --router router2`, floorplan applied). Seed 2 routed
completely in 94 router iterations (448 s of routing); seeds 1, 3 and 4
reached their lowest overuse (6,912, 262 and 1,886 wires) and diverged, and
were stopped.

| Resource | Fourth run (0da8a11) | Fifth run (8e2e8b0) |
|---|---|---|
| TRELLIS_COMB with the reserved block | 65,721 (78.6%) | 60,687 (72.6%) |
| TRELLIS_FF | 55,267 | 55,662 |
| DP16KD | 161 | 161 |
| MULT18X18D | 110 | 110 |

| Clock | Target (MHz) | Seed 2, routed | Third run, routed |
|---|---|---|---|
| capture | 75 | 79.8 met | 90.9, 95.8 |
| processing | 100 | 74.2 | 67.2, 68.1 |
| SRAM | 160 | 135.7 | 66.1, 59.5 |
| SRAM A read capture | 160 | 213.8 met | none |
| SRAM B read capture | 160 | 250.1 met | none |
| Ethernet | 125 | 111.9 | 129.1, 136.3 |

The placement of seed 2 failed nextpnr's post-placement validity check at
`X4/Y2/SLICEA`, where read capture and output stage flops of two clocks
shared a logic tile, so this seed's bitstream is not valid. The lock now
keeps one clock group per tile (commit 76efa57), which passes the check on
the SRAM subsystem placed on its pins. On the routed seed `make signoff`'s
two checks pass after two fixes to the checks themselves: every clock meets
hold (worst +347 ps, 119,736 register inputs) and all 51 bounded crossings
are within bound (111 listed, 5 inside block RAM, 55 without a bound, such
as quasi-static configuration). The floorplan check passed, with the phase
generators 23 to 82 tiles from the reserved block.

## Critical paths

The processing clock is limited by the capture abort reaching the range
unit's phase rotator, and by that rotator's control spread over 50 rows:

    Info:   clk-to-q  0.40  0.40 Source u_ctrl.u_seq.capture_abort_block_TRELLIS_FF_Q.Q
    Info:    routing  4.67  5.06 Net capture_abort_block[0] (48,37) -> (25,21)
    Info:    routing  2.77  9.32 Net u_range.rvp.in_start (26,21) -> (30,67)
    Info:    routing  2.87 12.37 Net u_range.rvp.in_start_LUT4_D_Z[1] (30,67) -> (23,18)
    Info: 1.48 ns logic, 12.00 ns routing

A LUT shared between the rotator's ready logic and the clock enable of its
wide block-word register is placed beside that register, far from the rest
of the control. The pass number of the sequencer, decoded at the top level
into each channel's stream multiplexers, gives the next family of paths.
The SRAM clock is limited by the bank reset reaching the read FIFO beside
the pads (6.69 ns of routing), and the Ethernet clock by the FIFO read side
that the Ethernet unit has since rebuilt (5111ce0).

## Next fix

The RTL merged after this run registers the FFT butterfly operands, the
control unit's compares and the Ethernet FIFO flags, each closing its unit at
a third above its clock out of context, ends pass 3 only when the engines
are empty, and shrinks the reserved block to the 12 rows that the upgrade
needs. Flops whose loads span several units get one copy per unit
(`flow/replicate.py`). The rotator's shared control LUT and the decoded pass
number need registered copies beside their loads, which this run did not
try.
