# Listed top-level scenarios

Seven scenarios of `tests/top/run` were listed in `tests/known_failures.txt`
at commit 59d11fa. This record covers the six that were traced and fixed:
`overrun`, `phy_reset`, `registers`, `resets_proc`, `reset_proc_reads` and
`resets_sram`, and, last, `capture_fault_slip`.

## overrun

The scenario holds pass 3 of block 4 by forcing the channels' shared image
readiness low until the arm point of block 6, which needs block 4's bank.
Block 6 was voided correctly, but block 4 arrived with 62 lines and block 5
differed almost everywhere. The forcing is a legal stall (valid stays up,
ready is low), so the cause was in the design.

Probes on the pass control, the engines' output and the pixel stream, run
on the RTL of 59d11fa, showed it:

    3386690000 PROBE pass_done num 3 proc_number 4 image xfers 8067
    3386900000 PROBE pass_start num 1 block 1 bank 1 proc_number 5 (image xfers 8088, writes 0)
    3386900000 PROBE write pass 1 tag line 126 block 0 sol 0
    3386960000 PROBE pixel line 62 tag block 0 block_number 5

The SRAM side ends pass 3 at its last read, when the azimuth engines have
passed on only 8,067 of the 8,192 samples. Block 5 was already captured and
queued, so the sequencer started its pass 1 19 cycles later. The engines
left compression with 104 samples of block 4 still inside, and those went out
as block 5's first pass 1 writes. Block 4 lost lines 62 and 63, and every
line of block 5 was shifted. The one line of block 4 that reached detection
was numbered 5, because the line writer took the header number from
`block_number`, which had moved on, so block 5's own line 62 then counted
as repeated.

The top level now passes pass 3's `pass_done` on to the sequencer only once
the block's last image sample has also left the engines, and the line
writer numbers each line by its own block tag, counting back from
`block_number`.

## phy_reset

The listed reason was a void datagram lost in the PHY reset. The run log of
59d11fa shows no status datagram in the PHY reset (all 44 lost frames were
lines). The failing check raced with the last arm point of the run:

    [3699938000] event: block 7 voided, cause 3
    [3701220000] FAIL void counter matches the void datagrams: counter 6, datagrams 5

The end checks counted the void datagrams first and read `BLOCK_COUNTS`
microseconds later, after block 7 had been voided and counted. A first fix
counted the datagrams after the counter had held still for 20 µs, and
`resets_eth` then failed the other way round (counter 5, datagrams 6), when
block 8 was voided during the last counter read. The check now counts the
datagrams between two counter reads 20 µs apart and takes them only when
both reads agree, so every void counted by the first read has arrived and
none has been made since. The interface document now states that datagrams sent
while `CONTROL` bit 5 holds the PHY in reset are lost and count as sent, not
in `ETH_LOSSES`.

## registers

With the ADC model stopped since power-up, the capture domain never sees a
trigger, has no block grid and gives the sequencer no arm point, so nothing
is voided (capture unit, Block grid). The expectation was wrong. The
scenario now checks that no void is counted before the first trigger, then
restarts the ADC model and counts the first arm point's void.

## resets_proc and reset_proc_reads

A processing reset clears the sequencer that holds the numbers of the blocks
in flight, so the design cannot send void events for them. The interface
document now says so: the reset event is their report and the first status
datagram after the reset. The testbench checks that report instead of void
datagrams.

## resets_sram

The check that no SRAM command reaches the chips while the SRAM domain is in
reset found one, at the second chip clock edge of the reset. A command held
in the fabric output stage ahead of the I/O registers when the reset
asserted still went out, because those flops took no reset. The two output
stage flops of CE# and WE# of each bank now take the bank reset as an
asynchronous preset, so CE# and WE# are high from the first SRAM clock edge
of a reset. The 98 I/O cells of a bank still take no reset net.

## Results

Before, `overrun` and `phy_reset` come from `tests/top/run overrun` and
`tests/top/run phy_reset` on the RTL and testbench of 59d11fa (with trace
probes added), the others from the results table of the testbench document
(commit d633b92). After, `phy_reset`, `registers`, `resets_eth` and `basic`
come from `tests/top/run resets_eth phy_reset basic registers --jobs 4` at
commit 90b01cb, `resets_sram` from `tests/top/run resets_sram basic --jobs 3`
at 525bef6, and `overrun`, `resets_proc` and `reset_proc_reads` from
`tests/top/run basic registers overrun phy_reset resets_proc
reset_proc_reads --jobs 4` at e0c145f, seeds as in the run script.

| Scenario | Before | After |
| --- | --- | --- |
| `overrun` | 20 passed, 5 failed | 25 passed, 0 failed |
| `phy_reset` | 23 passed, 1 failed | 24 passed, 0 failed |
| `registers` | 22 passed, 1 failed | 24 passed, 0 failed |
| `resets_proc` | 24 passed, 1 failed | 25 passed, 0 failed |
| `reset_proc_reads` | 25 passed, 1 failed | 26 passed, 0 failed |
| `resets_sram` | 22 passed, 1 failed | 23 passed, 0 failed |
| `resets_eth` | 26 passed, 0 failed | 26 passed, 0 failed (25 and 1 at b1d74b2) |
| `basic` | 25 passed, 0 failed | 25 passed, 0 failed |

The new checks were each seen to fail once with the plants `trigger`
(`registers`) and `report` (`resets_proc`), and the void counter check with
the plant `counter` (`basic`). `tests/unit/eth/run` (9 passed),
`tests/unit/sram/run` (159 passed) and `tests/lint/run` (2 passed) were run
after the RTL changes. Of the other scenarios, five ran at b1d74b2 and three
at 90b01cb and passed (see the testbench document), and the rest, `xcheck`,
the netlist smoke test, synthesis and the out-of-context timing of the
changed units were not run after these changes.

## capture_fault_slip

The scenario slips one bit on every lane before a random word of block F+1
(word 152,618 with seed 3). The frame error voids that block as it should,
but block 6, the next good one, differed from the model in 1,724 H and 1,704
V bytes. The whole image was shifted by one range sample.

The trigger enters in bank 3, which the left edge clock cannot reach, and one
flip-flop sampled it on each capture clock, its sample standing for the
four bits of that clock. The first capture clock that sees the rise can
begin up to three bits before it. The slip moved the word boundaries by one
bit against the capture clock, and that clock's first bit then fell in the
word before the rise. Block 6 took sample 0 one word early. The capture unit
test accepted an anchor one word either side of the rise, so it could not
see this.

The trigger now has its own `IDDRX2F` on a right-side edge clock, which
`ECLKBRIDGECS` takes from `adc_dco`. Its bits pass the gearbox as a sixth
lane and are cut and slipped with the data, so sample 0 is the word after
the word of the rise for every alignment. The unit test requires exactly
that word and gained the `anchor` scenario, with rises in the first and last
bit of a word around two slips. The old flip-flop, kept as `PLANT=anchor`,
fails `slip`, `short_slip` and `anchor`.

| Run, sources of acd7d4f | Flip-flop | Bridged `IDDRX2F` |
| --- | --- | --- |
| `tests/top/run capture_fault_slip` | 23 passed, 2 failed | 25 passed, 0 failed (938 s) |
| `tests/top/run capture_fault_stop` | 25 passed, 0 failed | 25 passed, 0 failed (937 s) |
| `tests/top/run basic` | 25 passed, 0 failed | 25 passed, 0 failed (915 s) |
| `tests/unit/capture/run`, exact anchor | 22 passed, 3 failed (`PLANT=anchor`) | 25 passed, 0 failed |

The before column of the top-level rows is from the testbench document. The
three top-level scenarios ran together with `--jobs 3`. The same binary then
passed `trigger_early` (22 checks), `trigger_moved` (23) and
`resets_capture` (23). The bridged edge
clock's lag and the transfer into the capture clock are not timed (the
trigger budget in the external interface budgets), and the other 20
top-level scenarios were not run after this change.
