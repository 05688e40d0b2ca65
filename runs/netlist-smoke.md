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
