# Eighth place and route of the whole design

The netlist of commit 44dcd76 carries the fixes for every limiting path of
the four routed seeds of commit 9d310e4:

| Seed of 9d310e4 | Limiting path | Fix in 44dcd76 |
|---|---|---|
| 1 to 4, SRAM | one pad-side reset flop per bank reaching the DQ enable groups and the CE# and WE# stage along the whole pin run, 5.9 to 6.5 ns of routing | one `reset_local` copy per group of nine DQ enables and one for CE# and WE#, released on the same edge as the controller's |
| 1, capture | a capture multiplier placed across the device, 10.6 ns of routing through it | `flow/place_capture.py` binds the six capture multipliers to the free sites nearest the ADC pads |
| 1, processing | Doppler reorder buffer write handshake through the transform's output FIFO, 10.9 ns | a register slice between the transform and the reorder buffer, as in the range unit |
| 2, processing | capture fault cause into the 8-to-1 select of the fault counters, 9.6 ns | the fault and its cause registered in the control unit first |
| 4, processing | capture abort into the range reorder buffer's write enable, 10.4 ns | nine kept capture abort copies, seven of them one per range sub-block |

The netlist also has the rotator and detection FIFOs in block RAM, the
read capture FIFO split into six pointer groups and the command queues'
registered levels. Four seeds ran side by side with `--placer static
--router router1`, floorplan applied (`make seeds`).

| Resource | Seventh run (58c3f8d) | Eighth run (44dcd76) |
|---|---|---|
| TRELLIS_COMB with the reserved block | 59,940 (71.7%) | 58,555 (70.0%) |
| TRELLIS_FF | 58,336 | 59,462 |
| TRELLIS_RAMW (LUT RAM) | not recorded | 599 |
| DP16KD | 161 | 177 |
| MULT18X18D | 110 | 110 |
| TRELLIS_IO | 230 | 230 |

## Result

All four seeds routed, in 2,215, 1,532, 1,165 and 1,479 s of router time.
Seeds 1, 2 and 3 meet every clock. Seed 4 misses processing and SRAM.
Seed 2 has the widest margins and is the shipping seed (`SHIP_SEED` in the
`Makefile`).

| Clock | Target (MHz) | Seed 1 | Seed 2 (shipping) | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| capture | 75 | 93.9 | 96.8 | 103.4 | 106.1 |
| processing | 100 | 101.1 | 106.8 | 103.1 | 95.2 miss |
| SRAM | 160 | 165.3 | 171.4 | 167.1 | 157.9 miss |
| SRAM A read capture | 160 | 349.5 | 239.3 | 321.8 | 254.5 |
| SRAM B read capture | 160 | 240.5 | 379.1 | 393.4 | 373.6 |
| Ethernet | 125 | 165.2 | 169.7 | 169.0 | 169.0 |
| 25 MHz oscillator | 25 | 338.9 | 326.1 | 330.9 | 352.6 |

`flow/timing_report.py 1 2 3 4 --ship 2` passes, and fails with
`--ship 4`. The reserved block check passed on every seed, and every
bitstream packs.

`make signoff SEEDS="1 2 3 4"` passes on every seed:

| Seed | Register inputs checked for hold | Worst hold slack | Crossings within bound |
|---|---|---|---|
| 1 | 123,222 on 9 clocks | +347 ps | 61 of 61 |
| 2 | 123,233 on 9 clocks | +347 ps | 61 of 61 |
| 3 | 123,211 on 9 clocks | +347 ps | 61 of 61 |
| 4 | 123,238 on 9 clocks | +347 ps | 61 of 61 |

## Remaining paths

Seed 4's processing path runs from the range reorder buffer's output FIFO
through the residual video phase rotator's input handshake and a carry
chain to its `in_ready` flop (10.5 ns, 8.9 ns of it routing across 42
columns). Seed 1's worst processing path is the same structure in the
Doppler chain's phase B rotator (9.9 ns). Registering the rotator's input
handshake is the next fix.

Seed 4's SRAM path runs from the training flag `data_train_1` to the byte
parity of the write data, one flop reaching all eight byte lanes along the
pin run (5.1 ns of routing). One copy per byte lane is the next fix. On
seed 1 the SRAM clock is limited by the read data's parity check
(`captured` to `return_data`, 6.05 ns).

`pnr-08-placement.png` shows seed 2, one color per unit, with the reserved
block in pale green.
