# Full-length run

The full-length run drives the whole design at full size through its pins,
as the top-level testbench does at the reduced size, and shows the rates
that the block timing depends on. `tests/full/tb_full.sv` wraps
`tests/top/tb_top.sv` at the full-size parameters, runs its `basic`
scenario with three image blocks, and adds these checks:

| Check | Measured at | Target |
|---|---|---|
| Sweeps at 10 kHz | each start of line at the capture unit output | every sweep of the image blocks, mean interval within 0.1% of 100 us, no interval off by more than 10 us |
| No capture overrun | capture output, sequencer | every sweep 2,048 samples, no capture fault, no pass aborted |
| Block processing time | `pass_start` of pass 1 to `pass_done` of pass 3 | at most 92.16 ms (90% of 102.4 ms) for every image block |
| Bank efficiency, passes 1 and 2 | chip select of the processed bank, at its forwarded clock | at least 85% from the first to the last access of the pass, with all 4,194,304 accesses |
| Images | every line datagram of every image block | equal to `model.vectors --config full`, byte for byte (the testbench's own checks) |

The images start at block 1 instead of block 4. A whole table set loads in
about 21 ms at full size, well inside a block, so the three warm-up blocks
that the reduced size needs would only cost simulation time. Geometry is
loaded over SPI as in every other scenario.

You start it with

    make full              # tests/full/run, one simulation thread
    tests/full/run --config reduced            # the same bench at the reduced size
    tests/full/run --config reduced --plant process      # a target out of reach

## Simulation speed

The full-size run was started with `make full` (one simulation thread) on
commit 93e9eee plus the working tree of 0d24db1, while the machine also ran
a clean-checkout CI run and other work (load average 17 to 38 on 15
cores). It was stopped after 44.7 minutes, at 18 ms of simulated time,
still before the first block, because it could not finish in the time
left. Reading the three vector blocks took 4 minutes.

| Load average | Wall seconds per simulated ms | Simulated time per wall second |
|---|---|---|
| 35 to 38 | 250 to 344 | 2.9 to 4 us |
| 17 to 25 | 46 to 62 | 16 to 22 us |
| about 30 | 130 | 8 us |

An earlier start with three simulation threads (`--threads 3`, load about
25) had not reached 2 ms after 7 minutes, no faster than one thread. Its
profile showed three quarters of the time spent in threads waiting for
each other, because each time step carries little work, so the target uses
one thread (`THREADS=1`). With one thread, about 27% of the profile is the
scheduler and about 28% the tristate resolution of the two 72-bit SRAM
data buses (`_vl_insert_WW` and the `sram_pins` input logic). Every clock of
the design and the ADC bit clock (two edges per bit at 300 Mb/s) run at
their own rates, which makes an estimated 2,000 time steps per simulated
microsecond at either size.

## Length

At the reduced size the first block starts about two block periods after
the capture is enabled (the void of block 0 is seen at 826 us). At full
size the run therefore needs about 205 ms before block 0, 102.4 ms for
block 0 (voided, since it has no geometry), 307 ms for the three image
blocks and 92 ms to process the last one, about 0.71 s of simulated time.
At 20 us a second that is about 10 hours, far past the 2.5 hours allowed
for it. Loading the geometry through a backdoor would not shorten it,
because the SPI load takes 21 ms inside a block and is not on the path.
With two image blocks (`tests/full/run --blocks 2`) the run ends one block
period earlier, at about 0.6 s (8 hours).

## Result at the reduced size

The same bench at the reduced size (`tests/full/run --config reduced`,
images from block 4, three image blocks) ended with `29 passed, 0 failed`
on the bench of commit c798ecf, in 24.4 minutes on the loaded machine. The
bench of 0d24db1, which held only two blocks to the rate checks, gave the
same figures.

    PASS sweeps every 6.4 us: 192 sweeps, mean interval 6.4013 us, worst single interval off by 0.010 us
    PASS no capture overrun: 0 short sweeps, 0 capture faults, 0 passes aborted
    PASS block processing within 90% of the block period: 3 blocks, ms: 0.304 0.304 0.303, limit 0.369 ms
    PASS bank efficiency of pass 1:  93.43% (16384 accesses) 93.43% (16384 accesses) 93.46% (16384 accesses), target 85%
    PASS bank efficiency of pass 2:  91.80% (16384 accesses) 91.80% (16384 accesses) 91.80% (16384 accesses), target 85%

Every image byte of blocks 4 to 6 matched the model on both channels. The
mean sweep interval is 0.02% long because the ADC model rounds its half bit
of 1.6667 ns to the 1 ps precision, which the 0.1% tolerance allows. The
first version of the sweep check held the mean to 10 ppm and failed on
exactly this, which is why the tolerance is now 0.1%.

Each plant moves one target out of reach, and its check fails while every
other passes (bench of 0d24db1):

| Command | Result |
|---|---|
| `tests/full/run --config reduced --no-build --plant process` | `28 passed, 1 failed`, processing time 0.304 ms against a limit of 0.041 ms |
| `tests/full/run --config reduced --no-build --plant efficiency` | `27 passed, 2 failed`, both passes below a target of 100% |

At the reduced size a block is 409.6 us, pass 1 and 2 take 0.110 and
0.112 ms and pass 3 0.082 ms, 74% of the block in all.

## Result at full size

Not run to the end. The rates at full size therefore remain unshown at the
top level. The bus efficiency at full size is known only from the SRAM unit
test (94.1% and 94.0% in passes 1 and 2, `doc/units/sram.rst`).
