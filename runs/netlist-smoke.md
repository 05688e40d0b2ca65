# Netlist smoke test

`make netlist` synthesizes the reduced configuration with `flow/synth.sh`
(`CONFIG=reduced`), writes the mapped design as a Verilog netlist and runs the
`basic` scenario of the top-level testbench on it (`tests/netlist/run`). The
netlist is simulated with the Yosys ECP5 cell models for the fabric cells and
with the models in `sim/prims` for the primitives that the RTL instantiates.

## Failure

On the netlist of commit 81219f8 every block with tables was voided, while
the RTL passed the same scenario byte for byte:

    [3283778000] event: block 4 voided, cause 6
    [3284474000] event: block 6 voided, cause 2
    [3693378000] event: block 5 voided, cause 6
    [5026460000] PASS SRAM commands: 0 writes, 0 reads in bank A
    14 passed, 12 failed

Cause 6 means that the last line of the block never reached its bank, and
cause 2 follows from it, because the bank of block 4 was still marked as
capturing when block 6 was armed. No SRAM access at all meant that the
stall was at or before the first write.

## Cause

The capture unit was synthesized alone at the reduced size and its own
testbench (`tests/unit/capture/tb_capture.sv`, scenario `basic`) was run on
that netlist. It delivered the right number of samples, 16,384, but every
sample and every flag was zero, and the testbench timed out waiting for the
end of block. The samples cross to the processing clock through the capture
FIFO, which Yosys maps to two `DP16KD` block RAMs.

The Yosys ECP5 simulation library declares `DP16KD` as an empty
`(* blackbox *)` module, with its parameters and pins but no behavior, so its
outputs are undriven and Verilator reads them as zero. `sim/prims` had no
model of its own, because the RTL never instantiates `DP16KD`. In the reduced
netlist 40 block RAMs read zero: the capture FIFO, the range, Doppler and
azimuth FFT delay lines and twiddle ROMs, both reorder buffers, the
coefficient store, the flash page buffer, the SRAM read return queues and the
Ethernet frame FIFOs. With no start-of-line or end-of-line flag from the
capture FIFO the range unit never finished a line, so the scheduler issued no
write.

A second trap sat behind the first. A model of the same name in `sim/prims`
would not have been used, because the netlist run compiles the Yosys library
first and Verilator keeps the first of two modules with one name (it only
warns with `MODDUP`). The Yosys `CCU2C`, `BB` and `OFS1P3BX` had been taking
the place of the project's models in the same way, harmlessly, because they
behave alike.

## Fix

`sim/prims/DP16KD.v` models the block RAM in the modes that Yosys generates:
9, 18 and 36-bit ports (36 bits as a write port A and a read port B, with
`{DIB, DIA}` and `{DOB, DOA}`), byte enables on the low address pins, the
three write modes, the output register, chip select decoding, synchronous and
asynchronous output reset, inverted clocks and the `INITVAL_xx` contents (18
bits in every 20). It stops with an error on the 1, 2 and 4-bit widths, which
it does not model. `tests/unit/prims` checks it on Verilator and Icarus (817
checks) and catches a planted read-before-write fault.

`tests/top/run` now renames, in its copy of the Yosys library, every cell
that `sim/prims` also models, so the project's model is the one compiled, as
it already did for `TRELLIS_IO`.

With the model, the capture unit's netlist passes all 12 reduced scenarios
of its testbench (`basic`, both drifts, clock stop, both slips, missing,
early and late triggers, overflow, capture and processing resets).

## Run on the whole top level

The netlist of commit 399deb4 (RTL unchanged from 81219f8) passes the
`basic` scenario, run as `BUILD_JOBS=3 make netlist`:

    [3189402000] event: block 4 done
    [3599106000] event: block 5 done
    [4008754000] event: block 6 done
    [4073460000] PASS block 6 V image matches vector block 2: 64 of 64 lines, 0 bytes differ
    [4073460000] PASS SRAM commands: 49152 writes, 49152 reads in bank A
    basic: 24 passed, 0 failed (571 s, log .../build/top_netlist/basic.log)

The event times and the counts of SRAM accesses and datagrams are those of
the RTL run of the same scenario, and every image byte matches the model.

The netlist is now written after `splitnets`, so each bit of a wide wire is
its own net. Verilator had reported 75 of the flattened vectors (CORDIC
stages, phase generator states) as combinational loops (`UNOPTFLAT`) and
evaluated them repeatedly, and it reports none now. The netlist grows from 50
to 87 MB without slowing the build.

| | Before (81219f8) | After (399deb4) |
|---|---|---|
| blocks 4, 5 and 6 | voided, causes 6, 6 and 2 | done, images equal to the model |
| SRAM accesses in bank A | 0 | 49,152 writes, 49,152 reads |
| datagrams | 14 | 393 |
| testbench checks | 14 passed, 12 failed | 23 passed, 0 failed |
| `UNOPTFLAT` warnings | 75 | 0 |
| simulation | 1,186 s for 5.03 ms (4.3 us/s) | 571 s for 4.08 ms (7.1 us/s) |

The two simulation speeds are not a controlled comparison, because the
failing run simulated voided blocks and both ran on a shared, loaded machine.

With three compile jobs (`BUILD_JOBS=3`) the parts of a fresh run took
384 s for synthesis, 1,062 s for the Verilator build and 571 s for the
scenario, about 34 minutes. An earlier run of the same tree took 1,361 s to
build and 508 s to synthesize under heavier load, about 41 minutes in all.
Without `BUILD_JOBS` the build uses one job per core.

## Not checked

Only the `basic` scenario runs on the netlist. The other scenarios, the
four-state run and the planted faults run on the RTL only.

The `DP16KD` model gives the old data when one port reads a row that the
other port writes on the same clock edge, where the device leaves the result
undefined, so a netlist run cannot show such a collision. Every block RAM of
this netlist ties `RSTA` and `RSTB` low and uses neither the output register
nor chip select, so those paths of the model are exercised only by
`tests/unit/prims`, against the behavior described here.

Synthesis warns that `cap_pending_block` in `rtl/sram/sram_sched.sv` has no
value in the reset branch of its asynchronously reset process. The RTL holds
the value through a reset and the netlist need not, but the value is
written again before `cap_pending` lets it be read, so the difference cannot
reach an output. It was left as it is.

The Verilator build still reports duplicate declarations (`MODDUP`) for the
flip-flop and pad wrappers of the Yosys library, because two of its files
include them. The copies are identical.

## Release run

`make netlist` on the RTL of commit 44dcd76 (checkout at c97ae5d), with
coverage and a CI run on the same machine: synthesis 493 s, netlist build
1,639 s, and the basic scenario passed, 24 passed, 0 failed, in 2,085 s.

## SRAM bus after configuration

The output stage flops and the DQ enable flops of both SRAM banks have no
reset, and only their configuration values keep CE#, WE# and the DQ pads
inactive until the controllers drive them. The netlist run now checks this
on the synthesized reduced netlist (`tests/top/sram_idle.svh`, compiled
into the testbench with `SRAM_IDLE`).

The simulation starts from the values that the device loads. Yosys sets each
`TRELLIS_FF`'s `REGSET` from the declared initial value, and the device's
configuration reset loads every flop with its `REGSET`, whatever its `GSR`
setting. The Yosys `TRELLIS_FF` model starts at the same value with
`initial Q = srval`, and Verilator keeps it over its own random initial
state. `sim/prims` needs no flop model of its own, because synthesis maps
the `OFS1P3BX` and `BB` instances of `sram_pins` to `TRELLIS_FF` and
`TRELLIS_IO` cells, which are the Yosys flop and the two-state pad of
`tests/top/netlist_io.v`. `tests/unit/prims` now builds the Yosys
`TRELLIS_FF` as the netlist run does and checks that 64 flops in every
`REGSET`, `SRMODE` and `CEMUX` setting hold their configuration value from
time 0 to the first clock edge, starting from a random state (Verilator) and
from X (Icarus). A library copy without the `initial` line fails it.

The testbench forces no value. From time 0 it samples both banks' pins at
every change. A bank's first access is the first time its CE# pin is seen
low, and until then:

* CE# and WE# must be high, and CE# must be high at time 0,
* the `T` input of all 72 DQ pads (`TRELLIS_IO`, `g_dq[i].u_buffer`) must
  be 1, so that the FPGA drives no DQ bit,
* the first access must be the training write to address 0.

`tests/top/run` finds the 144 DQ pads in the netlist by their `B` pin and
writes one line per pad (`build/top_netlist/sram_idle_pads.svh`). The build
fails if a pad is missing or found twice, and the run fails if the check is
never reported, for example because a bank made no access. CE# and WE# have
no pad cell in the netlist, because nextpnr adds output buffers, so they are
checked at the pin only. `+plant=enable_init` starts the output stage flop
`tristate_stage[0]` of bank B at 0, written into the flop at time 0, and
`tests/netlist/run` runs it after the scenario, 100 us long.

### Run

`BUILD_JOBS=3 make netlist` on commit 6568116 (RTL unchanged from e15047b)
passed, with the netlist synthesized from the same inputs just before (about
9 minutes):

    SRAM idle check: 144 pads found, plant flop \u_sram.g_bank[1].g_pins_b.u_pins.tristate_stage_TRELLIS_FF_Q_59
    build netlist: done in 1861 s
    basic: PASS SRAM bus idle from configuration to the first access: bank A first CE# low at 10367.500 ns after 1636 clocks, write address 000000, bank B first CE# low at 10367.500 ns after 1636 clocks, write address 000000, CE# and WE# high and 144 DQ pads released until then
    basic: PASS first SRAM access of each bank is the training write: bank A write, bank B write
    basic: 26 passed, 0 failed (1162 s)
    plant_enable_init: [10369000] FAIL SRAM bus idle from configuration to the first access: bank B DQ 0 driven at 142.500 ns (...)
    plant enable_init: caught by 'SRAM bus idle from configuration to the first access' (124 s)
    27 passed, 0 failed

The SRAM clock's first edge comes at 142.5 ns, when the PLL model locks, and
both banks make their training write at 10.37 us, 1,636 clocks later. The
planted flop drives its pad's enable register low at that first edge, so DQ 0
of bank B is driven for one cycle, 10.2 us before any access.

| | Before (e15047b) | After (6568116) |
|---|---|---|
| bus after configuration | not checked | checked to the first access in both banks |
| basic scenario checks | 24 | 26 |
| plants on the netlist | none | 1, caught |
| first access (both banks) | not reported | 10,367.5 ns, training write to address 0 |

The other figures of the basic scenario are those of the RTL: blocks 4, 5
and 6 done at 3,198, 3,608 and 4,018 us, every image byte equal to the
model, 393 datagrams, and 49,153 writes and 49,153 reads in bank A. The RTL
of the same commit, built by hand with `SRAM_IDLE` defined (no run script
does this), gave the same event times, counts and idle check line, 26 passed
in 677 s. The whole
`make netlist` took 52 minutes on the shared machine (build 31 minutes,
scenario 19 minutes, plant 2 minutes).

### Not checked

The check covers the synthesized netlist, in which every flop starts from
`REGSET`. It does not read the routed design or the bitstream, so a flop
whose `REGSET` nextpnr dropped while packing it into an I/O cell would not be
seen. CE# and WE# are checked at the pins, without an output buffer. The
device's loading of `REGSET` at configuration is taken from the Yosys and
nextpnr treatment of ECP5 flops, not shown on a board. The bus is checked only
from configuration, not after an SRAM domain reset, which the RTL scenario
`resets_sram` and the SRAM unit test cover.

## Run with motion compensation on

`tests/netlist/run` now runs `mc_on` beside `basic` on the same netlist.
`mc_on` sends a record every sweep and commits compensation for blocks 6
and 7. Its check of the motion unit's sum entries reads RTL signals, so it
is left out of the netlist build, and the images carry the result instead.

`make netlist` on a clean clone of commit 385277e (RTL of commit f750688,
motion unit included) passed. Synthesis took 8.5 minutes, the netlist build
19 minutes and the two scenarios, side by side, 16 minutes:

    basic: 26 passed, 0 failed (786 s)
    mc_on: PASS block 6 H image matches vector block 0: 64 of 64 lines, 0 bytes differ
    mc_on: PASS block 7 V image matches vector block 1: 64 of 64 lines, 0 bytes differ
    mc_on: 35 passed, 0 failed (908 s)
    plant enable_init: caught by 'SRAM bus idle from configuration to the first access' (67 s)
    62 passed, 0 failed

Both scenarios also passed the SRAM idle check from configuration, with
each bank's first access at 10,367.5 ns. The block RAM model still returns
old data on a same-row read and write, where the device result is
undefined.

## Commit 8492c5e

`make netlist` on the RTL of the four mends (second training write,
synchronized SRAM ready level, grid re-phase, FFT flags cleared on reset):
`basic` 26 passed (603 s) and `mc_on` 35 passed (664 s) side by side, and
the planted enable flop was caught, 62 passed, 0 failed. Each bank's first
access, the training write, came at 10,380 ns after 1,638 clocks with CE#
and WE# high and all 144 DQ pads released until then.


## Commit 236efb6

`make netlist` on the RTL of the grid re-phase after a reported short stop:
`basic` 26 passed (478 s) and `mc_on` 35 passed (514 s) side by side, and
the planted enable flop was caught, 62 passed, 0 failed (48.6 minutes in
all, with place-and-route and CI runs beside it). Each bank's first access,
the training write, came at 10,380 ns after 1,638 clocks with CE# and WE#
high and all 144 DQ pads released until then.

## Commit a49ae64

`make netlist` on the RTL of the repeated-slip rule of the capture grid:
`basic` 26 passed (757 s) and `mc_on` 35 passed (799 s) side by side, and
the planted enable flop was caught, 62 passed, 0 failed (52.5 minutes in
all, with four place-and-route runs and a CI run beside it). Each bank's
first access, the training write, came at 10,380 ns after 1,638 clocks with
CE# and WE# high and all 144 DQ pads released until then.

## Commit 5cc5b3d

`make netlist` on the RTL of be956cc, whose report of a short stop holds
for 12 words: `basic` 26 passed (852 s) and `mc_on` 35 passed (967 s) side
by side, and the planted enable flop was caught, 62 passed, 0 failed (44.7
minutes in all, with place-and-route runs beside it). Each bank's first
access, the training write, came at 10,380 ns after 1,638 clocks with CE#
and WE# high and all 144 DQ pads released until then.
