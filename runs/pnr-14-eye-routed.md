# Fourteenth place and route: the read eye training routed

One `make seeds` on 2026-12-24 at commit ac0b678 with `PNR_TIME_LIMIT=4500`,
with a CI run of the same commit and a second lane of the same seeds with
router2 beside it on the machine (15 cores, so every time is a loaded time).

## What changed since run C

Run C (`runs/pnr-13-scheduler-copies.md`), the first with the read eye
training, stopped on every seed with "Failed to find a route for arc 5 of
net u_motion.shared_next[12]". A pre-route script on the placement of seed 1
found the load of arc 5: the flip-flop
`u_motion.read_next_LUT4_Z_23_D_LUT4_Z_B_TRELLIS_FF_Q` at `X62/Y87/SLICEA.FF0`,
fed through its DI pin from the carry cell of the motion unit's shared
counter at `X57/Y84/SLICEC.K0`, five tiles away. DI is reachable only from
the LUT of its own slice. The carry output feeds six flip-flops; the packer
pairs it with the first of them in its cell table, and that order changed
between the plan's run and the placing run because the floorplan adds
different cells before packing in each. On the plan of seed 1, 15 flip-flops
of the motion unit's counters were planned away from the LUT that the
placing run paired them with, and nextpnr's site check passed every one.

Fixes in commit ac0b678:

- `flow/floorplan.py` rewires each such flip-flop to M before binding, as
  the packer does for a flip-flop that it leaves unpaired, and its
  validation now fails on any flip-flop fed through DI away from its LUT.
  With `FLOORPLAN_NO_REPAIR=1` on the plan of seed 1 of run C the run stops
  with "15 flip-flops fed through DI are planned away from the LUT that
  feeds them"; with the repair it places. In this run the two runs paired
  alike, so no flip-flop was rewired.
- The motion unit takes the head record's compares with the held blocks
  (`head_hit`, `head_older`) into flops from the next head block and the
  held blocks' next numbers, which took the 16-bit compares out of the
  class and deadline paths that limited runs A and B. An assertion checks
  the flops against the compares in every simulation; fed from the current
  head block instead, it fails in every motion unit test. The drop still
  takes six clocks.
- The eye trainer centres each lane in four register steps instead of
  three. Out of context the bank reaches 214.1 MHz (211.6 before).

## Result

| Seed | 1 | 2 | 3 | 4 (shipping) |
|---|---|---|---|---|
| Wire length after placement | 559,957 | 568,226 | 576,647 | no placement |
| Router1 time (s) | 1,042 | 998 | 1,114 | - |
| Processing, 100 MHz | 95.1 | 97.7 | 102.0 | - |
| SRAM, 160 MHz | 172.1 | 158.6 | 186.7 | - |
| Capture, 75 MHz | 95.6 | 91.0 | 87.5 | - |
| Ethernet, 125 MHz | 176.4 | 173.6 | 176.8 | - |
| Read capture A / B, 160 MHz | 249.1 / 308.6 | 213.7 / 291.6 | 248.4 / 321.5 | - |

`flow/timing_report.py` then printed "timing sign-off: FAIL, shipping seed
4, 1 other seed(s) with every clock met". Seed 3 meets every clock. Every
routed seed uses 62,387 TRELLIS_COMB (74%, the reserved block's placeholders
included), 62,400 TRELLIS_FF, 625 TRELLIS_RAMW, 180 DP16KD and 110
MULT18X18D.

The motion unit is on no critical path of a routed seed. Seed 1's
processing path runs from the scheduler's registered bank copy through the
write slice into the write enable of bank A's write queue RAM (1.74 ns of
logic, 8.78 ns of routing, across 25 columns and back); seed 2's runs in
channel 0's detection, from `l2_mantissa` to the `l3_excess` reset (2.81 ns
of logic, 7.43 ns of routing). Seed 2's SRAM path runs in the eye trainer's
match sequence of bank A lane 1 (1.29 ns of logic, 5.01 ns of routing), the
same logic that limits the subsystem out of context on its pins at
200.4 MHz.

Seed 4's first placement, which plans the multiplier and block RAM sites,
stopped progressing in the static placer's "Strict legalising 60414 cells"
step: its log did not change from 14:57 to 16:00, and the run was stopped
then. Seeds 1 to 3 passed the same step in minutes. A second run of seed 4
alone, on the same netlist, reached the same step at 16:27 with the same
figures (hpwl 618,170.75, overlap 9.9% COMB and 5.2% FF) and again did not
progress until it was stopped at 16:45, so the stall repeats. The cause is
not known.

Wire length after placement is 559,957 to 576,647, against 618,749 to
667,089 in run C and 545,064 to 566,315 in run B on the RTL without the
training. The router1 time of 998 to 1,114 s compares with 609 to 966 s in
runs A and B.

## Sign-off

`make signoff SEEDS="1 2 3"` on the three routed designs: 0 hold failures
on 130,170 (seeds 1 and 2) and 130,175 (seed 3) register inputs of 10
clocks, and 88 of 88 bounded crossings within bound on each seed, the read
capture FIFO of both banks included (largest total 6.451 ns against
12.5 ns on seed 1). The first sign-off of seed 1 failed its hold check: it
found no timing for the `INDD` output of the DQ I/O cells, through which
the 288 read capture flops now take their pads, and reported 41 failures.
`flow/hold_check.py` now lists a fabric flop fed from `INDD`
as a pad input through the input delay, as it already did for the ADC
lanes' I/O registers, because the read eye training and the read budget
time that input; the figures above are from the check with that rule.

## Other observations of the same session

- The run C netlist of seed 1, placed again with the repair (15 flip-flops
  rewired), no longer stopped on the arc, but router1 did not converge:
  25,944 arcs were left after 452,000 iterations and 1,510 s, and the run
  was stopped. Its wire length after placement was 567,092. Why the new
  netlist routes and this one did not was not investigated.
- Router2 on the same placements as seeds 1 to 3 brought the overused wires
  from 32,427 (seed 3, iteration 3) to 3,875 to 5,789 by iterations 43 to
  62, then rose again to 8,464 to 13,335 by iterations 55 to 71, and the
  lane was stopped after about 25 minutes of routing.
