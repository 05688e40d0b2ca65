# Release run of commit d66e1e3

`make release` (`flow/release.sh`) on a clean clone of commit d66e1e3 with
an empty `build/` and `PNR_TIME_LIMIT=12600`, started 2026-12-23 16:27 UTC
and ended 20:24 UTC. The pieces ran in four lanes side by side on the
15-core machine, so every time below is a loaded time. The table is the
run's own summary (`build/release/summary.txt`):

| Piece | Result | Seconds | Closing line |
|---|---|---|---|
| `make netlist` | PASS | 2,311 | 62 passed, 0 failed (`basic`, `mc_on`, the SRAM idle plant) |
| `make test` | PASS | 3,241 | 1,644 passed, 0 failed, none listed |
| `make quality` | PASS | 428 | 97 passed, 0 failed |
| `make model` | PASS | 195 | no error in the block protocol model (2,122,843 states) and the bank pipeline model (27,181 states, 199,476 in the wide form) |
| `make seeds` | FAIL | 13,312 | seed 3 stopped at the time limit; seeds 1 and 4 meet every clock, seed 2 misses processing |
| `make signoff` | FAIL | 917 | seeds 1, 2 and 4: 0 hold failures, 61 of 61 crossings; seed 3 has no routed design |
| `make full` | PASS | 13,970 | 35 passed, 0 failed, compensation on, 216.8 minutes of simulation |
| `make coverage` | PASS | 5,572 | 13 passed, 0 failed, 97.7% of 3,239 lines |

The summary printed `make[1]: Leaving directory` as the closing line of
the model, seeds and sign-off pieces, which end without a count; the
figures above are from their logs. `flow/release.sh` now skips make's
directory lines.

Figures of each piece:

- Netlist smoke test: `basic` 26 passed and `mc_on` 35 passed on the
  synthesized reduced netlist, every image byte equal, the SRAM bus
  inactive until each bank's first access at 10,367.5 ns, and the planted
  enable flop caught.
- Quality: the same figures as `runs/quality.md` at commit 55da878 for
  seed 1 to the last digit: 33 checks without motion (worst loss 0.063 dB,
  phase 0.62 degrees), and with motion at the bounds worst loss 0.113 dB
  and phase 1.311 degrees with the records, the least miss 19.4 times a bar
  without them.
- Coverage: the per-unit figures of `runs/coverage.md`, the motion unit
  99.6% (234 of 235 lines), the least the Ethernet unit at 93.6%.
- Full length: two back-to-back compensated blocks with a record every
  sweep, 2,048 records used and none late (least margin 524.94 us), 2,094
  table frames of at most 1,024 words, each block processed in 76.725 ms
  (limit 92.16 ms), bank efficiency 94.09% and 94.02% in passes 1 and 2,
  both images and every sweep's sums equal to the model.
- Seeds and sign-off: `runs/pnr-11-release.md`. Seed 3 routed later in a
  run of its own on the same netlist, with every clock met and signed off
  (its section Seed 3 without the time limit).
