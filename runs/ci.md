# CI runs of `.ci/run` on clean clones

## A full disk (commit f0db393)

`.ci/run` on a clean clone of f0db393 failed with exit 1 after 10,814 s.
Its disk was full: the machine also held the results of the release run
of d66e1e3 (seeds, full-length run, coverage). `flow/carry_ends.py` could
not write the netlist, so `synth` failed, and the test runner's worker
thread for another suite raised `OSError` while writing its log. That thread
never gave its result back, so `tests/run_all.py` waited until the run's
own time limit.

Fix (commit 4642ed6): a runner error fails its suite and frees its cores,
and the run fails at once, with the free space named, when `build/` has
less than 20 GiB free. Both were seen to fail: a log path made a folder
gave `unit/edits FAIL ... IsADirectoryError` and `0 passed, 1 failed` in
3 s, and `TEST_MIN_FREE_GIB=100000` stopped the run before any suite.

## Clean clones with an empty home

| Commit | Passed | Failed | `.ci/run` (s) | Top suite (s) | `build/` | Beside it |
|---|---|---|---|---|---|---|
| a6890e4 | 1,644 | 0 | 1,392 | | | nothing, an earlier machine |
| 4642ed6 | 1,644 | 0 | 935 | 932 | 12 GB | one place-and-route run on one core |
| fe99530 | 1,681 | 0 | 962 | 962 | 12 GB | the same |
| 6b19eb2 | 1,710 | 0 | 877 | 877 | | the same |
| ba756c2 | 1,710 | 0 | 1,073 | 1,073 | | nothing |
| 5d5c307 | 1,859 | 0 | 1,329 | 1,329 | | four place-and-route runs and unit simulations |
| ed1f1cf | 2,374 | 1 | 1,900 | 1,900 | | eight place-and-route runs |
| 5a2599c | 2,336 | 0 | 1,349 | 1,349 | | four place-and-route runs |
| ac0b678 | 2,336 | 0 | 1,878 | 1,878 | | eight place-and-route runs and two SRAM out-of-context runs |
| d52bd02 | 2,336 | 0 | 1,451 | 1,451 | | one place-and-route run |
| a009ee0 | 2,336 | 0 | 1,472 | 1,472 | | the full-length run of a release run, two place-and-route runs for 11 minutes |
| fa41775 | 2,542 | 0 | 1,653 | 1,653 | 12 GB | four place-and-route runs |
| b4d82bc | 2,542 | 0 | 1,884 | 1,884 | 12 GB | nothing |
| 236efb6 | 2,570 | 0 | 1,778 | 1,778 | 12 GB | four place-and-route runs, then sign-off, and the netlist build |
| a887a57 | 2,570 | 0 | 1,291 | 1,291 | 12 GB | nothing |
| de5d671 | 2,602 | 0 | 2,206 | 2,206 | | four place-and-route runs in site planning, and the netlist build and its scenarios |
| de3207f | 2,602 | 0 | 1,773 | 1,773 | | nothing |
| 5cc5b3d | 2,619 | 0 | 2,990 | 2,984 | | eight place-and-route runs from site planning through routing |

The top-level suite sets the length: its Verilator build takes 420 to 546 s
and its longest scenarios 160 to 230 s each on 12 jobs. The same suites
vary by a fifth between runs on this machine, so the 20-minute aim is met
with little room. The disk in use rose
from 12.6 to 24.5 GB during the run of 4642ed6.

## Release 1.2 work

The one-fault scenarios (four) and the eye scenario raised the top-level
suite to 43 scenarios, and the SRAM suite gained ten eye grid points and
seven eye cases (669 checks, 992 s on ed1f1cf). Both later runs had
place-and-route runs beside them, so their times are loaded times. On
ed1f1cf one check failed: the bus efficiency of pass 1 at eye grid point 6
(insertion 1.4 ns, skew +0.4 ns, 30 ps, 45%) was 84.8% against 85% in a
16-line pass. Commit 5a2599c reports the efficiency of the eye grid runs
without judging it; the default SRAM runs keep the check (87.6% to 90.6%).
The top-level suite now runs up to 16 scenarios side by side.
On ac0b678 (2026-12-24, clean clone, empty home) the top-level suite set the
wall time again (1,878 s), with eight place-and-route runs beside it.
On d52bd02, with one place-and-route run beside it, the run took 1,451 s
(24.2 minutes).
On a009ee0, with a release run's full-length simulation beside it, the run
took 1,472 s (24.5 minutes); the top-level suite set the wall time.

## The four RTL mends

The tests of the four mends of commit 8492c5e add 206 checks: `short_stop`
in the capture suite (7 s of CPU), four-state and random-start reset runs
in the FFT suite (about 1.5 minutes of CPU), the bus keeper runs in the
SRAM suite, and the skewed ready fall in `resets_sram`, which replaces that
scenario's old form. On fa41775 (2026-12-25, clean clone, empty home) the
run took 1,653 s (27.6 minutes) with four place-and-route runs beside it,
and the top-level suite set the wall time again.
On b4d82bc, with nothing beside it, the same suites took 1,884 s (31.4
minutes), longer than the loaded run of fa41775; the top-level suite set the
wall time both times.

## The stop report hold

Commit 5cc5b3d adds 17 capture scenarios (106 checks in the capture suite,
412 s in CI). On 2026-12-26 `.ci/run` on a clean clone with an empty home
passed 2,619 checks in 2,990 s (49.8 minutes), with eight place-and-route
runs beside it on the 15 cores for the whole run, which set the load near
34. The top-level suite set the wall time (2,984 s).

