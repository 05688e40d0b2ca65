# Release run of commit 8389d98

`make release` (`flow/release.sh`) on a clean clone of commit 8389d98 with
an empty `build/` and `PNR_TIME_LIMIT=6000`, started 2026-12-24 18:30 UTC
and was stopped at 22:49 UTC while its full-length piece still ran, so that
piece has no result. The pieces ran in four lanes side by side on the
15-core machine, with the read eye grid, an out-of-context SRAM run, two
unit helpers' runs and a CI run on a clean clone beside them at times, so
every time below is a loaded time. The table is the run's own summary
(`build/release/summary.txt`):

| Piece | Result | Seconds | Closing line |
|---|---|---|---|
| `make test` | PASS | 2,902 | 2,336 passed, 0 failed |
| `make netlist` | PASS | 2,237 | 62 passed, 0 failed |
| `make quality` | PASS | 201 | 97 passed, 0 failed |
| `make model` | PASS | 224 | the last model's directory line; no error in any model |
| `make seeds` | FAIL | 6,320 | timing sign-off: FAIL, shipping seed 4, 0 other seed(s) with every clock met |
| `make signoff` | PASS | 889 | cdc routed: 88 within bound, 0 failed (seed 4) |
| `make flight` | PASS | 134 | flight images of seed 4 finished with status 0 |
| `make full` | stopped | about 15,500 | none, stopped before its checks |
| `make coverage` | PASS | 7,218 | 13 passed, 0 failed |

Release 1.2 is not made, because the seeds piece fails: its rule asks for
every clock met on the shipping seed and on one other seed.

Figures of each piece:

- CI suites: 23 suites, every one passed, 2,902 s of wall time with the
  other lanes beside them.
- Netlist smoke test: `basic` 26 passed and `mc_on` 35 passed on the
  synthesized reduced netlist, every image byte equal, the SRAM bus idle
  until each bank's first access at 10,380 ns after 1,638 clocks, and the
  planted enable flop caught (bank B DQ 0 driven at 142.5 ns).
- Quality: 97 passed, 0 failed, the figures of `runs/quality.md`.
- Models: the block protocol model with no error in 10,879,712 states, the
  bank pipeline model in 27,181 states and 199,476 in the wide form, and
  the record queue model in 462,852 states and its faulty form in
  7,137,632.
- Seeds and sign-off: `runs/pnr-15-release-run.md`. All four seeds routed;
  seed 4 meets every clock; 0 hold failures and 88 of 88 crossings on all
  four.
- Flight images of seed 4: `runs/flight-images.md`, section Seed 4 of
  commit 8389d98.
- Full length: stopped after about 15,500 s at about 360 ms of simulated
  time, before block 1 was processed and before the final checks, so it
  gives no pass. Its log shows block 0 processed in 76.725 ms (limit
  92.16 ms), with passes of 27.860, 27.882 and 20.983 ms, the same as at
  release 1.1, and both blocks' records sent. The simulation ran at about
  50 s of wall time per simulated millisecond while the sweeps were
  captured, slower than the 216.8 minutes of release 1.1 in all.
- Coverage: 98.1% of 3,662 lines in 13 scenario runs, every unit at least
  93.6% (Ethernet 366 of 391), the motion unit 99.6% (248 of 249), the SRAM
  subsystem 99.0% (716 of 723), the control unit 96.8% (884 of 913).
