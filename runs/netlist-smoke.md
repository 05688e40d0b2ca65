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
