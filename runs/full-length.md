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

## Cause of the block-change hold

The hold comes from the forward transform's flush. When the range unit's
forward `fft_sdf` opens the last frame of a block, it sets `flush` from the
frame's `eob` (`rtl/fft/fft_sdf.sv` line 229). With `flush` set and a frame
record still owed (`drain`, line 220), the next frame start with no input
waiting opens a dummy frame of zeros (`dummy`, line 181) to push the last
frame's tail out. That dummy frame opens on the clock after the block's last
window sample and then runs for a whole frame, because `fill` clears only at
the frame end (lines 227 and 231) and `take` refuses every head while `fill`
is set (line 180). The first sample of the next block therefore waits in
the input buffer, whose spare entry fills, so `in_ready` falls (line 104)
and the pair stage in `range_unit.sv` closes the unit's port behind it.

A frame is 2 × 2,048 steps at one step a clock, 40.96 us. The windows are
2,048 of the 2,500 samples of a 100 us sweep, so only 452 samples (18.08 us)
separate the last window of one block from the first window of the next.
The hold is the difference, 40.96 − 18.08 = 22.88 us, or 572 pairs at
25 M pairs a second against the capture FIFO's 512 entries. At the reduced
size the frame is 2.56 us and the gap 32 samples (1.28 us), so the hold is
only 1.28 us (32 pairs). The frame grows with the range size much faster than the gap between
windows, which is why only the full size fails. Within a block `flush` is
clear, so no dummy frame is opened and every frame waits for the next
sweep's first sample. The top-level diagnostic run most likely saw 20.65 us
rather than 22.88 us because the capture fault voided block 1 and emptied
the stream before the hold ended.

### Probe

`tests/unit/engines/hold` (testbench `tb_hold.sv`, commit 7023f49) feeds
two blocks of three sweeps into the range unit from a source that runs free
of `in_ready`, as the capture unit does: a pair every four clocks, a sweep
every 10,000 clocks at full size (640 at the reduced size). The backlog
stands for the capture FIFO. Every hold longer than 1 us is logged with the
clock at which each internal handshake last fell. It is a by-hand probe and
is not run by `make test`.

    BUILD_DIR=build/hold tests/unit/engines/hold
    LOG2N=7 BUILD_DIR=build/hold tests/unit/engines/hold

The full-size log shows the forward transform opening a dummy frame at the
end of block 0's last window, 1,808 clocks before block 1's first window,
and taking block 1's first frame only when the dummy frame ends:

    [28207] forward dummy frame opens
    [30014] window of line 3 starts
    [32307] forward frame opens, line 0
    [32309] HOLD 2286 clocks (22.86 us) from 30023, backlog 572 pairs
        forward in_ready   0, last fell at 30018
        forward take       0, last fell at 28207
        forward no dummy   0, last fell at 28208
        slice in_ready     1, last fell at 28268
        reorder in_ready   1, last fell at 28267
        rotator in_ready   1, last fell at -1
        inverse in_ready   1, last fell at -1

The forward transform's input was the first port to close, and the reorder
buffer, the rotator and the inverse transform were ready when the hold
began. The inverse transform's own dummy frames (at 36492 and
40588) fall two sweeps after the block change, when its input is idle, and
hold nothing.

| Size | Frame (2N clocks) | Window gap | Hold | Backlog | Against 512 entries |
|---|---|---|---|---|---|
| full, N 2,048 | 40.96 us | 18.08 us | 22.86 us | 572 pairs | FAIL |
| reduced, N 128 | 2.56 us | 1.28 us | 1.22 us | 31 pairs | pass |

### Fix options

| Option | Effect | Cost |
|---|---|---|
| Capture FIFO of 1,024 entries (`FIFO_DEPTH_LOG2` 10) | holds 40.96 us against the 22.88 us hold, 18 us margin | 70 bits in 1K × 18 mode take 4 DP16KD instead of 2, so 179 of 208 against the ninth run's 177. The range unit clears the backlog within the same window, since it takes a pair every 20 ns. Needs a new place and route and its crossing check. |
| Flush only when no block follows | no hold at a back-to-back change | A change to `fft_sdf`, which the Doppler chain and the azimuth engine share. The last line of a block leaves the range unit a sweep later (about 0.1 ms of the 102.4 ms block, against 76.7 ms used). The transform cannot know by itself that no block follows, so it needs a signal from the capture unit's arm state. |
| Flush after an idle time-out | no hold at a back-to-back change | A counter in `fft_sdf`. Not safe alone, because a block armed a sweep or two after the time-out meets a dummy frame of up to 81.92 us (two frames at full size, where the transform's latency exceeds a frame). |

A dummy frame cannot be cut short, because the next frame must start on a
frame boundary for the stage delay lines, and draining the last frame takes
more than a frame of steps (the probe opens two dummy frames after the last
block at both sizes). Flushing earlier does not help
either, since the dummy frame already starts on the clock after the last
window sample.

The idle time-out was tried on a scratch copy of `fft_sdf.sv` in the build
folder (drain held until the head has been empty at a frame start for
2^14 clocks), not committed. The probe then showed no hold and a backlog of
1 pair at both sizes. Its data were not checked against the model, and the
deeper FIFO was not simulated or placed. The top-level run at full size was
not repeated.

### Fix made

Commit 57f3879 takes the first option. The capture FIFO now holds
`2**(RANGE_LOG2 - 1)` entries and at least 512, which is 1,024 at full size
and leaves the reduced size at 512. The FIFO then covers the whole dummy
frame whatever the window gap. The probe checks the backlog against that
depth, and at full size it ends with `3 passed, 0 failed` (572 pairs within
1,024). `tests/unit/capture/run` passes (26 passed). The full-size
top-level run was not repeated with the fix, and no place and route has
included it, so the full-length result above still stands until both are
done.

## Result at full size with the deeper capture FIFO

`make full` (two image blocks from block 0, compensation off) on a clean
clone of commit 8faaddd, which holds the 1,024-entry capture FIFO and the
motion unit, passed every check. The model took 170 s, the build 509 s and
the simulation 204.3 minutes on one thread:

    [384934180000] block processed in 76.725 ms (passes 27.860, 27.882, 20.983 ms)
    PASS block 1 H image matches vector block 1: 1024 of 1024 lines, 0 bytes differ
    PASS block 1 not voided
    PASS no capture overrun: 0 short sweeps, 0 capture faults, 0 passes aborted
    PASS block processing within 90% of the block period: 2 blocks, ms: 76.725 76.725, limit 92.160 ms
    PASS bank efficiency of pass 1:  94.09% (4194304 accesses) 94.09% (4194304 accesses), target 85%
    PASS bank efficiency of pass 2:  94.02% (4194304 accesses) 94.02% (4194304 accesses), target 85%
    22 passed, 0 failed

| | RTL of e15047b | commit 8faaddd |
|---|---|---|
| block 0 | processed in 76.7 ms, image exact | processed in 76.725 ms, image exact |
| block 1 | voided by a capture FIFO overflow | processed in 76.725 ms, image exact |
| checks | 14 passed, 9 failed | 22 passed, 0 failed |
| datagrams | | 4,100, 0 bad |
| sweep grid | | 2,048 sweeps, worst interval off by 0.020 us |

The void counted once is the warm-up block before the first arm point.

## Result at full size with motion compensation on

`make full` (`MOTION ?= on`) on a clean clone of commit f750688 commits both
image blocks with compensation, sends the model's record for every sweep
through the record window and loads the tables in 1,024-word bursts. It
passed every check. The model took 184 s and the simulation 216.2 minutes:

    PASS block 1 H image matches vector block 1: 1024 of 1024 lines, 0 bytes differ
    PASS records committed 1,024 clocks before their deadlines: 0 of 2048 late, least margin 524.94 us
    PASS frames within 1,024 words while the limit is in force: 2094 frames, the longest 1024 words, 0 over
    PASS records used: 2048 counted, 2048 expected
    PASS block 1 sums match the model in every sweep: 1024 of 1024 sweeps, 1024 entries checked, 0 wrong
    PASS block processing within 90% of the block period: 2 blocks, ms: 76.725 76.725, limit 92.160 ms
    PASS bank efficiency of pass 1:  94.09% (4194304 accesses) 94.09% (4194304 accesses), target 85%
    35 passed, 0 failed

The motion counters 041h to 046h read zero at the end and no kind 8 or
kind 9 event was sent. Block processing time and bus efficiency are those
of the run without compensation, because the records change only the
block words of the range unit's rotator.

The same `make full` in the release run of commit d66e1e3 (same RTL,
`runs/release-1.1.md`) passed the same 35 checks with the same figures in
216.8 minutes of simulation.
