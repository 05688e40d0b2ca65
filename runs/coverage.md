# Line coverage by the top-level testbench

`make coverage` (`tests/coverage/run`) builds the top-level testbench at the
reduced size with `--coverage-line`, runs every scenario of `tests/top/run`
and both power-up seeds of the unknown-state check, and merges their
coverage files with `verilator_coverage`. A line counts as covered when any
coverage point on it was reached. The figures are per folder of `rtl/`, and
every folder must reach 90%. Verilator 5.046 still counts no line inside a
function body, which the runner's probe shows on every run, so the 153
lines of function bodies are left out.

## Run at commit 59d11fa

You can repeat the run from the repository root with:

    make coverage          # tests/coverage/run, three scenarios at a time

It ran at commit 59d11fa with the default of three scenarios at a time and
three compile jobs. The build took 332 s and the 28 runs 7 s to 1,011 s
each, about 95 minutes in all on the shared machine. Every run wrote its
coverage file. The seven scenarios listed in `tests/known_failures.txt`
failed the checks that file describes (registers 1, overrun 5, phy_reset 1,
capture_fault_slip 2, resets_sram 1, resets_proc 1, reset_proc_reads 1),
and the lines they reach are counted with the rest. The report:

    function bodies: not counted by Verilator, left out
    running 28 scenarios, 3 at a time
    ...
    ctrl          755      724    95.9%  PASS
    eth           385      360    93.5%  PASS
    all          2730     2661    97.5%
    153 lines inside function bodies left out
    12 passed, 0 failed

Every unit now meets 90%. The flash update, MDIO, ADC port and register
scenarios brought the control unit from 74.5% to 95.9% and the Ethernet
unit from 86.8% to 93.5%. The trigger, geometry, overrun, parity, clock
loss and reset scenarios cover most of the sequencer's void paths, which the
earlier run missed. No stimulus was added, because no unit was below
90%.

| Unit | Lines, 93e9eee | Percent, 93e9eee | Lines, 59d11fa | Covered, 59d11fa | Percent, 59d11fa |
|---|---|---|---|---|---|
| azimuth | 7 | 100.0 | 7 | 7 | 100.0 |
| capture | 313 | 97.1 | 380 | 374 | 98.4 |
| common | 59 | 100.0 | 94 | 94 | 100.0 |
| ctrl | 725 | 74.5 | 755 | 724 | 95.9 |
| detect | 141 | 100.0 | 149 | 149 | 100.0 |
| doppler | 3 | 100.0 | 3 | 3 | 100.0 |
| eth | 340 | 86.8 | 385 | 360 | 93.5 |
| fft | 285 | 100.0 | 328 | 328 | 100.0 |
| phase | 189 | 100.0 | 217 | 217 | 100.0 |
| range | 51 | 94.1 | 60 | 60 | 100.0 |
| sram | 244 | 97.5 | 328 | 321 | 97.9 |
| top | 20 | 100.0 | 24 | 24 | 100.0 |
| all | 2,377 | 89.6 | 2,730 | 2,661 | 97.5 |

The run at 93e9eee had nine scenarios and the two power-up seeds. The RTL
has grown by 353 counted lines since then, so the two columns count
different line sets.

Six lines are covered only by the two unknown-state runs, whose registers
start from random values before the first reset. These are
`capture_framer.sv` 158-159 (the overflow fault), `eth_line_writer.sv`
78-79 and `eth_tx.sv` 199-200 (the PAD states in their combinational
blocks). Without the two unknown-state runs the figures are 97.3% overall,
capture 97.9% and Ethernet 92.5%, so every unit still meets 90%. That
figure was found by merging the 26 scenario files alone and reporting them
with `tests/coverage/run --report`.

## Run at commit c97ae5d

The same run on the RTL of commit 44dcd76 (checkout at c97ae5d), eight
scenarios at a time (`COVERAGE_JOBS=8 make coverage`), beside the netlist
smoke test and a CI run, built in 365 s and gave:

    ctrl          819      785    95.8%  PASS
    eth           391      366    93.6%  PASS
    sram          343      336    98.0%  PASS
    capture       380      374    98.4%  PASS
    all          2871     2799    97.5%
    158 lines inside function bodies left out
    12 passed, 0 failed

Every other unit is at 100%. The 72 uncovered lines were not classified
again line by line. The sections above give the classification at commit
59d11fa.

## Uncovered lines

The 69 uncovered lines are listed in `build/coverage/uncovered.txt`. The
line numbers below are those of commit 59d11fa.

These 24 lines can be reached by legal stimulus, but no scenario gives it:

| File | Lines | Case |
|---|---|---|
| `ctrl/ctrl_seq.sv` | 284-290 | a block whose RVP part is committed in time but whose tables are not committed when its passes start (the late-geometry scenario holds back the RVP part) |
| `ctrl/ctrl_seq.sv` | 302-303 | an SRAM reset while one bank is free (`resets_sram` resets with both banks holding a block) |
| `ctrl/ctrl_seq.sv` | 383-385 | an arm point that falls inside an SRAM reset |
| `ctrl/ctrl_seq.sv` | 325-327 | a capture fault reported for a block that is no longer capturing, such as a second fault in one block |
| `capture/capture_clock_monitor.sv` | 72-74 | the bit clock stopping again while its return is being confirmed |
| `capture/capture_framer.sv` | 181-183 | the first trigger of an armed block arriving after the tolerance but before mid-sweep |
| `eth/eth_line_writer.sv` | 110, 112-113 | an Ethernet reset that clears the frame FIFO while a line is being written into it (`resets_eth` resets between lines) |

These 45 lines are defensive, or the design cannot reach them at any size:

| File | Lines | Reason |
|---|---|---|
| `ctrl/ctrl_seq.sv` | 342-343, 363-364 | a capture-done or pass-done message for a block that is no longer live, which needs the message and the block's void in the same cycles |
| `ctrl/ctrl_seq.sv` | 375, 377-382, 250-254 | a bank still capturing at the arm point two blocks later; capture ends every block with either its last line or a fault within one block period |
| `sram/sram_sched.sv` | 117, 128-131 | the drain of an aborted pass; the sequencer voids a block in its passes only after an SRAM reset, which has already sent the scheduler to idle |
| `sram/sram_bank.sv` | 186-187 | a new read training attempt, needed only with a read latency outside the training window; the SRAM model has a fixed latency |
| `eth/eth_line_writer.sv` | 72-74, 126-128, 133-141 | a line that ends early and is padded with zero words; detection always sends whole lines |
| `eth/eth_tx.sv` | 194-195, 338 | the frame FIFO running empty under a payload; a line frame starts only after its whole line is in the FIFO, and an Ethernet reset clears the FIFO and the transmitter together |
| `eth/eth_tx.sv` | 344-345 | the PAD state; the shortest frame (an event datagram) has 62 bytes before its FCS, above the 60-byte minimum |
| `eth/eth_line_writer.sv` 148, `eth/eth_tx.sv` 361 | | the default branch of a state machine whose states are all named |

## Rerun of named scenarios

`tests/coverage/run --only NAME ...` rebuilds the testbench, runs only the
named scenarios and merges them with the other files of the last full run.
It refuses when a file is missing, when a name is unknown, or when the RTL
differs from the RTL of the full run, which a SHA-256 digest over the RTL
sources in `build/coverage/data/rtl.sha256` records. Each refusal was seen
once on a bad input. The full run above was made with the runner of
59d11fa, which writes no digest, so the digest for its files was written
from the runner's own function at commit f1b7f81, whose RTL is that of
59d11fa. `tests/coverage/run --only xcheck_seed1 xcheck_seed2` at f1b7f81
then rebuilt in 357 s, ran the two seeds again and merged them with the 26
kept files. It gave the same figures and the same 69 uncovered lines, which
shows the merge path on a passing case.

## Not run

No scenario was extended, so no rerun with new stimulus was made, and the
24 reachable lines above stay uncovered. The
coverage of the unit tests under `tests/unit/` is not counted. Coverage of
toggles, branches and expressions was not measured, and Verilator counts a
line once per procedural block or branch, so continuous assignments and the
structural units (`azimuth`, `doppler`) have few lines.

## Run at commit fb6c3a9, with the motion-compensation unit

`COVERAGE_JOBS=8 tests/coverage/run` at commit fb6c3a9 (RTL of commit
f750688) ran the 37 scenarios of `tests/top/run`, nine of them with motion
records on their own vector sets, and both seeds of the unknown-state
check. The build took 642 s and the whole run 44 minutes beside four
place-and-route seeds. Every scenario passed its checks and wrote its
coverage file.

    unit        lines  covered  percent
    capture       378      372    98.4%  PASS
    ctrl          900      866    96.2%  PASS
    eth           391      366    93.6%  PASS
    mc            235      234    99.6%  PASS
    sram          374      367    98.1%  PASS
    all          3239     3166    97.7%
    170 lines inside function bodies left out
    13 passed, 0 failed

Every other folder is at 100%. The one uncovered line of the motion unit
marks a record word that arrives out of order, from a frame that starts
inside the record window after 140h (`motion_comp.sv` line 107). The unit
test case `record_window` sends such frames and the top-level scenarios do
not. The other 72 uncovered lines were not classified again
against the table above.

| | RTL of 44dcd76 | RTL of f750688 |
|---|---|---|
| lines counted | 2,871 | 3,239 |
| covered | 97.5% | 97.7% |
| least unit | 93.5% (eth) | 93.6% (eth) |
| motion unit | not built | 99.6% |

## Uncovered lines at commit dafb66a

`make coverage` (`tests/coverage/run`) at commit dafb66a ran all 38
top-level scenarios and both power-up seeds of the unknown-state check, and
merged their files with `verilator_coverage`. It covered 3,166 of 3,239
lines (97.7%), and the 170 lines inside function bodies were left out
because Verilator 5.046 counts none. Capture covered 372 of 378 lines, ctrl
866 of 900, eth 366 of 391, mc 234 of 235 and sram 367 of 374, and every
other unit covered all of its lines. The table classifies the 73 uncovered
lines, with the line numbers of commit dafb66a.

To check the unit tests, their testbenches were built again under `build/`
with the flags of their runners and `--coverage-line`, and the annotated
sources were read at each line below. The ctrl cases `missing`,
`registers` and `fault` were run alone through the `TESTS` parameter, and
the whole ctrl set once. The Ethernet testbench was run at both sizes, the
SRAM testbench at the tiny size with seed 2, the motion case
`record_window` alone, and the 17 reduced-size capture cases. The unit
runners themselves were not run, and no unit-test coverage is counted in
the figures above.

| File | Lines | Case | Class | Reason |
|---|---|---|---|---|
| `capture/capture_clock_monitor.sv` | 72-74 | the bit clock times out again while its return is being confirmed | not reached | The clock would have to stop for longer than the timeout within the eight divided-clock edges that confirm its return, and no top-level or capture unit case stops the clock again in that time. |
| `capture/capture_framer.sv` | 181-183 | a trigger while an armed block is due, outside the boundary tolerance | not reached | A first trigger of an armed block that comes later than the tolerance but before mid-sweep would reach it, while the early and late cases of both testbenches move a trigger in the middle of a running block. |
| `ctrl/ctrl_seq.sv` | 328-332 | the void of the new block after a stalled bank | not reached | These lines run only after lines 470-477, so they need the same stimulus. |
| `ctrl/ctrl_seq.sv` | 362-368 | a captured block whose tables are not committed when its passes are due | unit test | `missing_geometry` in `tests/unit/ctrl/tb_ctrl.sv` never loads the tables of block 1, so its dequeue finds no match. Run alone, it reached the lines. |
| `ctrl/ctrl_seq.sv` | 380-381 | a bank that is free when an SRAM reset is handled | not reached | Every SRAM reset in the top-level and ctrl unit cases comes with both banks holding a block, and an SRAM reset before the first arm or while one bank is free would reach it. |
| `ctrl/ctrl_seq.sv` | 403-405 | a capture fault for a block that is not capturing | unit test | `register_port` pulses a capture fault for block 2 while no block is capturing, to check the fault counter and event. Run alone, it reached the lines. |
| `ctrl/ctrl_seq.sv` | 433-434 | a capture-done for a block that is no longer live | unit test | `capture_fault_sweep_1`, `_2` and `_4` send a capture-done for the block that their fault voided (`stale_cap_done`). The first, run alone, reached the lines. |
| `ctrl/ctrl_seq.sv` | 454-455 | a pass-done while no pass is out | unit test | The nine `sram_reset_pass_*` cases pulse `pass_done` in the cycle after `sram_ready` falls. They run only in the whole ctrl set, which reached the lines nine times. |
| `ctrl/ctrl_seq.sv` | 470, 472-477 | an arm point whose bank still holds a capturing block from two arm points back | not reached | A capture reset or clock loss in the last half sweep of a block, after the next block was armed, would reach it, because that fault names the newer block (`arm_sent`) and the older one never sends its capture-done. |
| `ctrl/ctrl_seq.sv` | 478-480 | an arm point during an SRAM reset | not reached | An SRAM reset or retraining that is still in progress at an arm point would reach it, and no SRAM reset in either testbench spans an arm point. |
| `ctrl/ctrl_seq.sv` | 499 | an arm point that waits a cycle for the registered compares | not reached | The compares settle in every idle cycle, so the branch needs an arm point in the same cycle as another message or a commit, or while the sequencer binds a block. |
| `ctrl/ctrl_seq.sv` | 585 | the `$isunknown` guard of the engine-abort copy check | unreachable | The only coverage point on the line is the implied else of a simulation-only guard, and `$isunknown` is always false in two-state Verilator simulation. |
| `ctrl/ctrl_seq.sv` | 615 | the `$isunknown` guard of the capture-abort copy check | unreachable | The same guard as line 585. |
| `eth/eth_line_writer.sv` | 78-80 | the last word of a line that ends off a four-pixel boundary | unreachable | Detection sends every line as exactly `LINE_PIXELS` pixels from `sol` to `eol`, and a line cut by an abort loses its `eol`, so the writer never sees `eol` before the last pixel. |
| `eth/eth_line_writer.sv` | 116, 118-119 | the frame FIFO cleared under a line that is being written | unit test | Phase 4 of `tests/unit/eth/tb_eth.sv` resets the Ethernet domain while lines are written, and the FIFO clears its write side on either domain's reset. Both sizes were run and reached the lines on both channels. |
| `eth/eth_line_writer.sv` | 132-134 | a line that ends early | unreachable | The same reason as lines 78-80. |
| `eth/eth_line_writer.sv` | 139-147 | the PAD state after a short line | unreachable | PAD is entered only from lines 132-134. |
| `eth/eth_line_writer.sv` | 154 | the default branch of the line state | unreachable | The two-bit state has all four values named. |
| `eth/eth_tx.sv` | 194-195, 342 | the frame FIFO running empty under a payload | unit test | Phase 5 of `tb_eth.sv` resets the processing domain in mid-frame, which clears the FIFO read side and the word buffer while the transmitter, reset only with the Ethernet domain, sends the payload. Both sizes were run and reached the lines once each. |
| `eth/eth_tx.sv` | 348-349 | the PAD state of the transmitter | unreachable | `pad_len` is zero for both frame kinds, because the shortest frame (an event datagram) has 62 bytes before its FCS, so PAD is never entered. |
| `eth/eth_tx.sv` | 365 | the default branch of the frame phase | unreachable | The phase is only ever loaded with one of its seven named values. |
| `mc/motion_comp.sv` | 107 | a record word out of order | unit test | `record_window` in `tests/unit/motion/tb_motion.sv` sends frames that begin at words 1 to 4, and each of their words breaks the record. Run alone, it reached the line ten times, once for each such word. |
| `sram/sram_bank.sv` | 245-246 | a read training attempt that fails and starts again | not reached | A training read whose pattern arrives late or corrupted would reach it, for example one flipped data bit on the first training read after a reset, and in both testbenches the SRAM model returned the pattern within the window on every attempt. |
| `sram/sram_sched.sv` | 117 | the drain of an aborted pass | unit test | The case "pass 1 on bank B, aborted, then pass 2 on bank A" in `tests/unit/sram/tb_sram.sv` raises `pass_abort` in mid-pass. In the top-level run the only pass abort followed an SRAM reset, which had already sent the scheduler to idle. |
| `sram/sram_sched.sv` | 128-131 | a pass start held while a drain runs | unit test | The same case checks that the scheduler is still draining and then starts pass 2 on bank A, which the scheduler holds until the drain ends. The run reached lines 117 and 128-131. |

Of the 73 lines, 26 are reached by a unit test, 21 are unreachable and 26
are reachable but not reached by any test.

Unit cases added since then reach 19 of the 26: the control unit's
`sram_down_at_arm`, `sram_ready_at_arm`, `sram_reset_*` and
`stalled_after_fault_*` (commit aa40442) reach `ctrl_seq.sv` lines 328-332,
380-381 and 470-480, and the SRAM unit's `+retrain` run (commit 6b19eb2)
reaches `sram_bank.sv` lines 245-246, each shown by a line-coverage build of
the new cases. Seven lines are left that no test reaches: the two capture
groups and `ctrl_seq.sv` line 499.
