# Second place and route of the whole design

The netlist synthesized from commit e9e639a's tree with the carry-cell
CORDIC and the smaller FFTs (commit 0e0b8e1 and later carry the same RTL)
packs to 73% of the logic:

    Info:         TRELLIS_COMB:   61555/  83640    73%
    Info:           TRELLIS_FF:   47476/  83640    56%
    Info:               DP16KD:     161/    208    77%
    Info:           MULT18X18D:     110/    156    70%

Four seeds were placed with `--placer static --router router2` and no
regions, one core each, side by side. Seed 2 finished in 38 minutes; seeds 1,
3 and 4 were still clearing congestion (over 3,000 overused wires after 100
router iterations on seed 1) when they were stopped, so only seed 2 has routed
figures.

| Clock | Target (MHz) | Seed 2 routed (MHz) | Result |
|---|---|---|---|
| capture | 75 | 84.1 | met |
| processing | 100 | 59.1 | missed |
| SRAM | 160 | 59.9 | missed |
| Ethernet | 125 | 110.4 | missed |

The routed seed 2 was also checked afterwards with `make signoff`'s two
scripts. The hold check covered 3,019 register inputs on the processing
clock (worst slack +347 ps) but no path on the other clocks, and stopped on a
block RAM whose port A clock it could not trace. The crossing bounds held for
14 crossings and could not match 28 others, because the crossing list came
from the newer netlist of commit 03720e6, whose cell names differ.

The bitstream packed from the routed configuration with `ecppack --compress`
(1.7 MB), although nextpnr itself exits with an error on the missed clocks.

## Cause

The SRAM clock's worst path is the reset into the I/O registers of the data
pins, almost all of it routing from the one reset flop to the far corner:

    Info:   clk-to-q  0.40  0.40 Source rst_sram_TRELLIS_FF_Q.Q
    Info:    routing  16.21  16.60 Net rst_sram (114,79) -> (0,92)
    Info:                          Sink u_sram.g_bank[0].g_pins_a.u_pins.g_dq[70].u_buffer$IOL.LSR

The processing clock's worst path runs combinationally through the valid and
ready signals of several units, from an azimuth engine's output buffer through
the Doppler chain, the SRAM scheduler and the range unit into the range
unit's output register, 2.4 ns of logic and 14.5 ns of routing. Without
regions the placer mixed the H and V engines and spread the range unit over
the top half of the device, and the next run's placement looks the same
(`pnr-03-placement.png`).

## Fix

Each SRAM bank now releases its own reset from the raw reset request, so its
reset flops can sit by its pins. A register slice (`rtl/common/stream_slice.sv`,
both directions registered, the aborted block's samples dropped) now sits on
every stream between units: capture to range unit, range unit to the capture
bank, bank reads to the engines, engine writes to the bank, pass 3 images to
detection, detection to Ethernet, and both coefficient streams. The
saturation sum is registered. The floorplan regions, which would keep the
engines in their halves, still stop the static placer's legalisation (see
`flow/pnr.sh`), so they remain an open item.
