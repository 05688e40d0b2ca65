# Third place and route of the whole design

The netlist of commit 03720e6, with register slices on every stream between
units and a local reset per SRAM bank, packs to 62,314 TRELLIS_COMB (75%),
48,888 FF, 161 DP16KD and 110 MULT18X18D. Four seeds ran side by side with
`--placer static --router router2` and no regions. Seeds 1 and 3 routed in
about 38 minutes; seeds 2 and 4 were still clearing congestion when the
session's runs ended and have no figures.

| Clock | Target (MHz) | Seed 1 | Seed 3 | Before (second run, seed 2) |
|---|---|---|---|---|
| capture | 75 | 90.9 met | 95.8 met | 84.1 met |
| processing | 100 | 67.2 | 68.1 | 59.1 |
| SRAM | 160 | 66.1 | 59.5 | 59.9 |
| Ethernet | 125 | 129.1 met | 136.3 met | 110.4 |

The Ethernet clock now meets on both seeds and the processing clock gained
about 9 MHz. The bitstream of seed 1 packs (`ecppack --compress`, 1.7 MB).
The placement picture of this run was replaced by that of the fourth run.

## Cause

The SRAM clock is still limited by the reset of the data-pin I/O registers.
The bank's own reset flop landed in the middle of the device, because it
also drives the bank's fabric logic, which the unconstrained placer spreads:

    Info:   clk-to-q  0.40  0.40 Source u_sram.g_bank[0].bank_rst_TRELLIS_FF_Q.Q
    Info:    routing  14.64  15.04 Net u_sram.bank_reset[0] (97,77) -> (0,77)
    Info:                          Sink u_sram.g_bank[0].g_pins_a.u_pins.g_dq[48].u_buffer$IOL.LSR

The processing clock is limited by the processing reset, 7.4 ns of routing
from its one flop, feeding the ready logic of the phase rotators, whose
coefficient readiness is then combined across all four rotators of the H and
V engines before it reaches the coefficient slice's enable (1.1 ns of logic,
13.8 ns of routing in all).

## Next fix

The I/O registers of the data pins need no reset, because the fabric
registers that feed them are reset and the enable register follows them one
clock later. The processing reset needs the same local release per unit as
the SRAM banks now have, and the units must not use the reset inside their
ready logic. Each engine should get its own coefficient slice, so that no
readiness is combined across the device. None of this has been routed yet.
