#!/usr/bin/env python3
"""Run every test suite side by side and sum the results"""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed(, \d+ skipped)?\s*$")
KNOWN_LINE = re.compile(r"^(top|mutants)/\S+ \S")

# Cores each suite keeps busy, and its length in seconds in a clean-checkout
# run on a loaded machine, which only sets the start order. Longest first,
# except that the clock-crossing audit waits for the full-size netlist.
SUITES = {
    "synth": (1, 1590),
    "top": (6, 1840),
    "unit/engines": (1, 1120),
    "unit/fft": (1, 830),
    "mutants": (3, 880),
    "unit/eth": (1, 670),
    "xprop": (1, 520),
    "unit/sram": (2, 920),
    "unit/ctrl": (3, 450),
    "unit/phase": (1, 860),
    "unit/prims": (1, 420),
    "unit/detect": (1, 280),
    "lint": (1, 260),
    "unit/capture": (3, 140),
    "unit/motion": (3, 400),
    "unit/cdc": (1, 115),
    "unit/hold": (1, 140),
    "unit/common": (1, 270),
    "unit/edits": (1, 20),
    "unit/pins": (1, 40),
    "unit/flight": (2, 40),
}
AFTER = {"unit/cdc": "synth"}

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def known_failures_format():
    """Lines of tests/known_failures.txt that break its fixed format"""
    path = ROOT / "tests" / "known_failures.txt"
    bad = []
    if path.exists():
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if text and not text.startswith("#") and not KNOWN_LINE.match(text):
                bad.append(f"line {number}: {text[:80]}")
    return bad


def run_suite(name, command, log_dir, timeout):
    log = log_dir / f"{name.replace('/', '_')}.log"
    start = time.time()
    if not pathlib.Path(command[0]).exists():
        say(f"[{name}] FAIL: {command[0]} does not exist")
        return dict(ok=False, passed=0, failed=1, seconds=0, output="")
    say(f"[{name}] started")
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL, text=True, errors="replace", timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = error.stdout.decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    log.write_text(output)
    passed = failed = None
    for line in output.splitlines():
        match = SUMMARY.match(line.strip())
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
    seconds = time.time() - start

    # A suite without a summary line, or with a non-zero exit, has failed.
    if passed is None:
        passed, failed = 0, 1
        say(f"[{name}] no summary line found")
    if code != 0 and failed == 0:
        failed = 1
    ok = code == 0 and failed == 0
    if not ok:
        say("\n".join(f"[{name}]   {line}" for line in output.splitlines()[-15:]))
    say(f"[{name}] {'PASS' if ok else 'FAIL'} ({passed} passed, {failed} failed, {seconds:.0f} s, log {log})")
    return dict(ok=ok, passed=passed, failed=failed, seconds=seconds, output=output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suites", nargs="*", help="suite names (default: every stage and tests/unit/*/run)")
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each suite in seconds")
    parser.add_argument("--cores", type=int, default=int(os.environ.get("TEST_CORES", os.cpu_count() or 4)),
                        help="cores that the suites side by side may keep busy")
    parser.add_argument("--min-free", type=float, default=float(os.environ.get("TEST_MIN_FREE_GIB", 20)),
                        help="free space in GiB under build/ below which the run fails at once")
    args = parser.parse_args()
    start = time.time()

    log_dir = ROOT / "build" / "test-logs"
    log_dir.mkdir(parents=True, exist_ok=True)

    # The suites write netlists, models and logs under build/; a disk that
    # cannot hold them fails the run here, plainly, rather than part-way.
    free = shutil.disk_usage(log_dir).free / 2**30
    if free < args.min_free:
        print(f"only {free:.1f} GiB free under {log_dir}, below the {args.min_free:.0f} GiB that the suites need")
        print("0 passed, 1 failed")
        return 1
    say(f"{free:.0f} GiB free under {log_dir}")

    # suites, longest first
    commands = {stage: [str(ROOT / "tests" / stage / "run")] for stage in ("lint", "synth", "top", "xprop", "mutants")}
    for run in sorted((ROOT / "tests" / "unit").glob("*/run")):
        commands[f"unit/{run.parent.name}"] = [str(run)]
    if args.suites:
        commands = {name: command for name, command in commands.items() if name in args.suites}
        if not commands:
            print("no suite matched")
            print("0 passed, 1 failed")
            return 1
    order = sorted(commands, key=lambda name: -SUITES.get(name, (1, 100))[1])
    say(f"{len(order)} suites on up to {args.cores} cores: {', '.join(order)}")

    # start each suite when its cores are free and its input is built
    results = {}
    running = {}
    lock = threading.Condition()

    def worker(name):
        # Any error in the runner itself, such as a full disk while a log is
        # written, fails the suite and frees its cores; it never leaves the
        # scheduler waiting.
        try:
            result = run_suite(name, commands[name], log_dir, args.timeout)
        except Exception as error:  # noqa: BLE001 - reported as a failure
            say(f"[{name}] FAIL: the runner stopped: {type(error).__name__}: {error}")
            result = dict(ok=False, passed=0, failed=1, seconds=0,
                          output=f"runner error: {type(error).__name__}: {error}\n")
        with lock:
            results[name] = result
            del running[name]
            lock.notify_all()

    waiting = list(order)
    with lock:
        while waiting or running:
            busy = sum(SUITES.get(name, (1, 0))[0] for name in running)
            started = None
            for name in waiting:
                before = AFTER.get(name)
                if before in commands and before not in results:
                    continue
                cores = min(SUITES.get(name, (1, 0))[0], args.cores)
                if not running or busy + cores <= args.cores:
                    started = name
                    break
            if started:
                waiting.remove(started)
                running[started] = threading.Thread(target=worker, args=(started,))
                running[started].start()
                continue
            lock.wait()

    # Known failures are excused by each suite's own runner, entry by entry,
    # so a failed suite here is always a failure.
    total_passed = sum(r["passed"] for r in results.values())
    total_failed = sum(r["failed"] for r in results.values())
    bad_lines = known_failures_format()
    print()
    for line in bad_lines:
        print(f"tests/known_failures.txt breaks the format 'top/<scenario> <reason>' or 'mutants/<id> <reason>': {line}")
    total_failed += len(bad_lines)
    for name in order:
        result = results[name]
        print(f"{name:<14} {'PASS' if result['ok'] else 'FAIL':<5} {result['passed']:>4} passed "
              f"{result['failed']:>3} failed {result['seconds']:>6.0f} s")
        for line in result["output"].splitlines():
            if "listed miss" in line.lower():
                print(f"{'':<14} {line.strip()}")
    failed_suites = [name for name in order if not results[name]["ok"]]
    if failed_suites:
        print("failed suites: " + ", ".join(failed_suites))
    print(f"wall time {time.time() - start:.0f} s")
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if total_failed or failed_suites else 0


if __name__ == "__main__":
    sys.exit(main())
