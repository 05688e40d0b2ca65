# Full-length run

The full-length run drives the whole design at full size through its pins,
as the top-level testbench does at the reduced size, and shows the rates
that the block timing depends on. `tests/full/tb_full.sv` wraps
`tests/top/tb_top.sv` at the full-size parameters, runs its `basic`
scenario with two image blocks, so that block 1 is captured while block 0
is processed, and adds these checks:

| Check | Measured at | Target |
|---|---|---|
| Sweeps at 10 kHz | each start of line at the capture unit output | every sweep of the image blocks, mean interval within 0.1% of 100 us, no interval off by more than 10 us |
| No capture overrun | capture output, sequencer | every sweep 2,048 samples, no capture fault, no pass aborted |
| Block processing time | `pass_start` of pass 1 to `pass_done` of pass 3 | at most 92.16 ms (90% of 102.4 ms) for every image block |
| Bank efficiency, passes 1 and 2 | chip select of the processed bank, at its forwarded clock | at least 85% from the first to the last access of the pass, with all 4,194,304 accesses |
| First arm point | first `boundary` after the sequencer's warm-up | within a quarter sweep of the bench's prediction |
| Images | every line datagram of every image block | equal to `model.vectors --config full`, byte for byte (the testbench's own checks) |

You start it with

    make full                                            # tests/full/run --blocks 2, about 3.5 hours
    tests/full/run --config reduced                      # the same bench at the reduced size, about 2 minutes
    tests/full/run --config reduced --plant process      # a target out of reach, fails one check
    tests/full/run --config reduced --plant efficiency   # fails both efficiency checks
    tests/full/run --config reduced --plant arm          # fails the arm-point check

The build goes to `build/full/`, the log of a run to
`build/full/run_<config>.log`, each line stamped with the wall-clock
seconds since the start.

## Lead-in

At full size the images start at block 0. The sequencer arms nothing until
N_A + 4 sweep slots after the processing reset (102.8 ms), and the block
grid counts from the first trigger. With the first trigger in word 120 the
first arm point after the warm-up came almost a block later, at about
205 ms, and block 0 was voided for want of geometry, so the images began
near 307 ms. The bench now holds the first trigger back by eight sweeps and
40 us (word 42,000, 840 us), so that the first arm point falls 0.4 ms after
the warm-up, and loads the geometry of blocks 0 and 1 during the warm-up.
A table set loads in about 21 ms at full size.

Since no void marks the block slots, the bench predicts the first arm point
from the trigger times once `warm_done` rises, plans block 0's sweeps from
it, and checks it against the `boundary` that the sequencer takes. At the
reduced size a table set outlasts a block, so images still start at block
4 there, after the void of block 0, and the prediction is checked on that
void.

The run then lasts about 103 ms of lead-in, 204.8 ms for the two blocks
and 76 ms for the processing of block 1, about 0.39 s of simulated time
instead of 0.6 to 0.71 s.

## Simulation speed

The earlier bench ran at 3 to 22 us of simulated time per wall second. A
profile of it at the reduced size (`perf record`, bench of commit e15047b)
showed almost no time in the design's logic:

| Function | Share |
|---|---|
| trigger evaluation (`_eval_triggers_vec__act`) | 16.1% |
| coroutine wake-ups (`VlTriggerScheduler`, vector clears) | 20.8% |
| `VL_GTS_III`, compares inside the triggers | 9.0% |
| `VL_SHIFTL_WWI` and `sram_pins` act logic, the SRAM tristate enables | 13.3% |
| `_eval_act`, `_timing_ready`, `_timing_resume` | 12.3% |

Of the 653 triggers of the model, 475 were the `wait (frames_done > id)` of
the register port, one for each call of `spi_frame` that Verilator inlines,
and every trigger is evaluated at every time step. The bench now makes
these changes, none of them in `rtl/`:

| Change | Where | Gain |
|---|---|---|
| Register frames wait on two events instead of on the counters | `tests/top/tb_top.sv` | 653 triggers down to 176 |
| The SRAM buses are resolved once from the pads' outputs and enables and the chips' drive (`BB_SPLIT`, `LONG_RUN`) | `sim/prims/BB.v`, `sim/sram_model.sv`, `tb_top.sv` | no tristate resolution of 144 single-bit drivers |
| Disabled PLL outputs do not toggle | `sim/prims/EHXPLLL.v` | no time steps for the two unused dividers of each PLL |
| The chip's return trace (0.5 ns) is added to the testbench's return delay (1.2 ns) instead of being a delay of its own (`LONG_RUN`) | `tb_top.sv`, `sram_model.sv` | one time step per SRAM clock edge |
| Block 0 has an image and the first trigger meets the end of the warm-up | `tb_full.sv` | 0.39 s of simulated time instead of 0.6 s |

Every change takes effect only in this bench (`LONG_RUN=1`, `BB_SPLIT`
defined), except the register frames, which behave the same way, and the
PLL outputs, which stay low as before.

Every edge keeps the time it has in the top-level testbench. Two further
cuts were tried on commit 95261da: the returned SRAM clock moved onto the
chips' clock edges (3.125 ns after the chip's clock instead of 1.7 ns, a
read still captured inside the data's valid time) and the ADC's edges put
at exact times, every third on the 5 ns grid of the processing clock. They
gained nothing measurable at full size, 26.4 against 26.9 wall seconds per
simulated millisecond side by side in the lead-in, so they were taken out
again and the board timing stays that of the top-level scenarios. Once the
triggers are gone, most of the time is spent evaluating the design at its
clock edges (about 53% of the profile at full size), not in the number of
time steps.

## Checkpoints

A run cannot be saved and resumed. Verilator 5.046 refuses `--savable`
together with `--timing` ("Unsupported: --timing and --savable not
supported together"), and the bench needs `--timing` for its delays,
events and the clock and ADC models. A bench without `--timing` would need
every board model and the whole register and datagram side of `tb_top.sv`
rewritten as clocked logic or in C++, which is not done. A full-size run
must therefore finish within one session.

## Result at the reduced size

`tests/full/run --config reduced` (images from block 4, three image blocks)
ended with `30 passed, 0 failed` in 2.2 minutes on the bench of commit
9cba1c2, beside other work (load average 6 to 14 on 15 cores). The bench
of commit c798ecf took 24.4 minutes for the same run. Every image byte of
blocks 4 to 6 matched the model on both channels.

    PASS first arm point as predicted: predicted 497.700 us, taken 497.790 us, tolerance 1.600 us
    PASS sweeps every 6.4 us: 192 sweeps, mean interval 6.4013 us, worst single interval off by 0.010 us
    PASS no capture overrun: 0 short sweeps, 0 capture faults, 0 passes aborted
    PASS block processing within 90% of the block period: 3 blocks, ms: 0.305 0.305 0.305, limit 0.369 ms
    PASS bank efficiency of pass 1:  93.31% (16384 accesses) 93.33% (16384 accesses) 93.32% (16384 accesses), target 85%
    PASS bank efficiency of pass 2:  91.74% (16384 accesses) 91.70% (16384 accesses) 91.74% (16384 accesses), target 85%

The processing time and the efficiencies differ from the earlier bench's
(0.304 ms, 93.43% and 91.80%) in the last digit, because the first trigger
moved and with it the phase of the ADC against the other clocks. The mean
sweep interval is 0.02% long because the ADC model rounds its half bit of
1.6667 ns to the 1 ps precision, which the 0.1% tolerance allows.

Each plant moves one target out of reach, and its check fails while every
other passes (bench of 9cba1c2):

| Command | Result |
|---|---|
| `tests/full/run --config reduced --no-build --plant process` | `29 passed, 1 failed`, processing time 0.305 ms against a limit of 0.041 ms |
| `tests/full/run --config reduced --no-build --plant efficiency` | `28 passed, 2 failed`, both passes below a target of 100% |
| `tests/full/run --config reduced --no-build --plant arm` | `29 passed, 1 failed`, arm point taken 90 ns after the prediction against a tolerance of 0 |

The top-level `basic` scenario with the default parameters, which the
changes to `tb_top.sv` and the models must leave as they were, still ends
with `25 passed, 0 failed` (`tests/top/run basic`).

## Result at full size

`tests/full/run --config full --blocks 2 --jobs 4` was started at 03:21 UTC
on the bench of commit 16bc547 (later commits rename its parameter to
`LONG_RUN` and add the arm plant, with no change in behavior), one
simulation thread, beside other work. It builds in 9.7 minutes and reads
the two vector blocks in 41 s. Its log is `build/full/run_full.log`.
It ran for 243.9 minutes.

| Phase | Simulated time | Wall seconds per simulated ms | Simulated time per wall second | Load average |
|---|---|---|---|---|
| geometry load over SPI | 2 to 42 ms | 32.7 | 31 us | 14 to 18 |
| rest of the warm-up | 42 to 103 ms | 27.6 | 36 us | 6 to 15 |
| capture of block 0 | 103 to 205 ms | 27.5 | 36 us | 6 to 16 |
| passes of block 0 | 205 to 283 ms | 32 | 31 us | 11 to 16 |

A `perf stat` on the running process showed one CPU fully used and about
51,000 time steps a second in the warm-up, so a time step costs about
20 us. With capture and passes side by side in the second block, the
whole two-block run takes about 3.3 hours on this machine, against about
ten hours for the earlier bench.

The run met the lead-in as planned:

    [102810300000] warm-up done, first arm point expected at 103210.560 us
    [102810900000] PASS sweep trigger clear of the arm point: trigger 50000 ns before and 50000 ns after
    [102810900000] block 0 expected to start at stream sweep 1024

Block 0 was captured whole (1,024 sweeps at the capture output) and
processed in time:

    [282554640000] block processed in 76.725 ms (passes 27.860, 27.882, 20.983 ms)

which is 74.9% of the 102.4 ms block against the 90% limit, the same share
as at the reduced size. No line of block 0 differed from the model as it
arrived (the testbench notes the first wrong byte of each block at once).

Block 1 failed. The capture unit voided it with a FIFO overflow (void cause
13, capture fault cause 5) 43 us after its first trigger (205,660.6 us),
and 0.13 ms before block 0's pass 1 began (205.83 ms, from the processing
time), while the range unit still had block 0's last sweep in flight:

    [205703434000] event: block 1 voided, cause 13

The capture FIFO holds 20 us of window stream, so something downstream of
the capture unit held `out_ready` low for more than 20 us at the change
from block 0 to block 1. Block 0's start, with the range unit empty, gave
no overflow. At the reduced size the same back-to-back change (blocks 4 to
5 and 5 to 6) passes, so the stall seems to grow with the block size. Because only one image block is
processed, the bench waits for a second one until its watchdog at 512 ms,
and its final checks must fail.

A second run with `--diag` (`BUILD_DIR=build/full3 tests/full/run --config
full --blocks 2 --diag`, bench of commit 41d1972), which reports every
stream stall of more than 2 us and the stalled ports at a capture fault,
repeated the fault to the nanosecond and showed where the stream stopped:

    [205702730000] diag: capture fault cause 5 block 1, stalled ports 000011
    [205702770000] stall: capture output held 20.580 us from 205682.190 us
    [205702770000] stall: range input held 20.650 us from 205682.120 us
    [205829590000] diag: pass 1 start on bank 0

The range unit held its input (`in_ready` low) for 20.65 us from
205,682.1 us, 21.6 us after block 1's first trigger, while its output, the
bank write port and both bank write queues were not held. No stall of more
than 2 us occurred in the 1,024 sweeps of block 0. The stall therefore lies
inside the range unit, at the change from the last sweep of one block to
the first sweep of the next, and not in the SRAM path. Which of its stages
(forward transform, reorder buffer, residual video phase rotator, inverse
transform) holds the stream is not yet traced. The diagnostic run was
stopped after the fault.

The run ended at its watchdog (512 ms, 243.9 minutes, Verilator's own
figure 35.1 us/s) with `14 passed, 9 failed`. Block 0's image matched the
model byte for byte on both channels (1,024 of 1,024 lines each), and its
figures are good. The failures all follow from block 1's void:

    PASS block 0 H image matches vector block 0: 1024 of 1024 lines, 0 bytes differ
    PASS block 0 V image matches vector block 0: 1024 of 1024 lines, 0 bytes differ
    FAIL block 1 H image matches vector block 1: 0 of 1024 lines, 0 bytes differ
    FAIL no void of block 1: cause 13
    PASS first arm point as predicted: predicted 103210.560 us, taken 103210.730 us
    FAIL sweeps every 100.0 us: 1025 sweeps, mean interval 100.0200 us, worst single interval off by 0.020 us
    FAIL no capture overrun: 0 short sweeps, 1 capture faults, 0 passes aborted
    FAIL block processing within 90% of the block period: 1 blocks, ms: 76.725, limit 92.160 ms
    FAIL bank efficiency of pass 1:  94.09% (4194304 accesses), target 85%
    FAIL bank efficiency of pass 2:  94.02% (4194304 accesses), target 85%

The efficiencies of block 0 (94.09% and 94.02%) agree with the SRAM unit
test's 94.1% and 94.0%.

The rate at full size is therefore shown for block processing (74.9%)
and the capture of one block, but not for capture beside processing,
which is the case the block timing depends on. The range unit's stall at a
block change is a design fault at full size until shown otherwise, and
the next step is a range unit test at full size with two blocks back to
back.
