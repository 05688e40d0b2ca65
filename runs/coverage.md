# Line coverage by the top-level testbench

Command, from the repository root:

    make coverage          # tests/coverage/run

Run at commit 93e9eee with `tests/coverage/run` as committed in 0d24db1,
on the scenarios of `tests/top/run` at that commit (nine scenarios and the
two power-up seeds of the unknown-state check, no plants). The testbench is
built at the reduced size with `--coverage-line`, every scenario writes its
own coverage file, and `verilator_coverage` merges them into one lcov file
(`build/coverage/merged.info`). A line counts as covered when any coverage
point on it was reached. The figures are per folder of `rtl/`, and every
folder must reach 90%.

Verilator puts coverage points into function bodies but never counts them,
even in a function that runs every cycle. The runner shows this each time
on a small probe (a saturating function called on every clock edge, whose
lines read zero) and leaves the 145 lines of function bodies out. If a
later Verilator counts them, the probe fails the run so that the exclusion
can be dropped.

## Results

| Unit | Lines | Covered | Percent | 90% |
|---|---|---|---|---|
| azimuth | 7 | 7 | 100.0 | met |
| capture | 313 | 304 | 97.1 | met |
| common | 59 | 59 | 100.0 | met |
| ctrl | 725 | 540 | 74.5 | missed |
| detect | 141 | 141 | 100.0 | met |
| doppler | 3 | 3 | 100.0 | met |
| eth | 340 | 295 | 86.8 | missed |
| fft | 285 | 285 | 100.0 | met |
| phase | 189 | 189 | 100.0 | met |
| range | 51 | 48 | 94.1 | met |
| sram | 244 | 238 | 97.5 | met |
| top | 20 | 20 | 100.0 | met |
| all | 2,377 | 2,129 | 89.6 | |

The run ended with `10 passed, 2 failed`. The register port and sequencer
(`ctrl`) and the Ethernet unit (`eth`) miss the target, because no
scenario of this testbench uses the flash update engine, the MDIO master or
the ADC control port. Their unit tests (`tests/unit/ctrl`, `tests/unit/eth`)
cover them, which this figure does not count. Verilator counts a line once
per procedural block or branch, so continuous assignments and the
structural units (the engines are mostly instances) have few lines.

With coverage on, each reduced scenario took 400 to 1,500 s on the loaded
machine, against 300 to 1,000 s without.

## Uncovered lines

Every uncovered line is listed here with its reason. The line numbers are
those of commit 93e9eee. `build/coverage/uncovered.txt` lists each line
with its text.

| File | Lines | Reason |
|---|---|---|
| `ctrl/ctrl_flash.sv` | 59-77, 80-81, 107, 158-162, 166-192, 197-214, 218-233, 237-252, 255-256, 259-272, 276-293, 296-303 (132 lines) | the flash update engine: no scenario writes the flash operation register |
| `ctrl/ctrl.sv` | 209-210 | flash operation register write, as above |
| `ctrl/ctrl.sv` | 213-217 | MDIO register write: no scenario starts an MDIO transfer |
| `ctrl/ctrl.sv` | 220-221 | ADC control frame write: no scenario uses the ADC control port |
| `ctrl/ctrl.sv` | 438 | read of the flash page window, as above |
| `ctrl/ctrl_adc_spi.sv` | 24-44 | the ADC control port shifter, as above |
| `ctrl/ctrl_seq.sv` | 292-298 | a block whose tables are not committed when its processing starts: no late-geometry scenario |
| `ctrl/ctrl_seq.sv` | 310-311 | an SRAM reset with a bank already free: both banks hold a block in `resets_sram` |
| `ctrl/ctrl_seq.sv` | 333-335 | a capture fault after its block is already voided: no scenario has two faults in one block |
| `ctrl/ctrl_seq.sv` | 350-351, 371-372 | a capture-done or pass-done message for a block that is no longer live (stale message) |
| `ctrl/ctrl_seq.sv` | 391-396 | a block voided at arm because the SRAM is not ready or its bank is still busy: no overrun scenario, and no arm falls inside an SRAM reset |
| `ctrl/ctrl_seq.sv` | 422-424 | a geometry commit refused: no scenario commits into a busy buffer |
| `eth/eth_mdio.sv` | 50-76 | the MDIO master, as above |
| `eth/eth_line_writer.sv` | 71-73, 121-122, 127-133 | a line that ends early (short line padded with zero words): every line in the scenarios is whole |
| `eth/eth_line_writer.sv` | 107-110 | the frame FIFO cleared under a line by an Ethernet reset while the line is taken |
| `eth/eth_line_writer.sv` | 139 | the default branch of the state machine, unreachable |
| `eth/eth_tx.sv` | 191-192, 333 | the frame FIFO running empty during a payload (underrun) |
| `eth/eth_tx.sv` | 339-340 | padding of a frame shorter than 64 bytes: no datagram is that short at the reduced size |
| `eth/eth_tx.sv` | 355 | the default branch of the state machine, unreachable |
| `capture/capture_clock_monitor.sv` | 70-72 | the bit clock stopping again while its return is being confirmed |
| `capture/capture_framer.sv` | 116-119 | a trigger off the counted grid beyond the tolerance: no trigger-timing scenario |
| `capture/capture_framer.sv` | 124-125 | a missing trigger: no trigger-outage scenario |
| `range/range_unit.sv` | 61-63 | an abort that arrives with half of an H and V pair held and no input taken in the same cycle |
| `sram/sram_sched.sv` | 117, 128-131 | a pass start that arrives while an aborted pass is still draining |
| `sram/sram_sched.sv` | 354 | a parity error on a read: no scenario injects one |

Most of these lines belong to cases that the top-level scenarios do not
yet reach (flash update, MDIO, ADC control port, trigger faults, late
geometry, overrun, parity errors). They stay uncovered until such
scenarios exist, and this record is to be redone then.
