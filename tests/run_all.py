#!/usr/bin/env python3
"""Run every test suite and sum the results"""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed(, \d+ skipped)?\s*$")


def known_failures():
    path = ROOT / "tests" / "known_failures.txt"
    names = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition(" ")
                names[name] = reason.strip()
    return names


def run_suite(name, command, log_dir, timeout):
    log = log_dir / f"{name.replace('/', '_')}.log"
    start = time.time()
    if not pathlib.Path(command[0]).exists():
        print(f"[{name}] FAIL: {command[0]} does not exist", flush=True)
        return False, 0, 1
    print(f"[{name}] running: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\ntimed out after {timeout} s\n"
        code = -1
    log.write_text(output)
    passed = failed = None
    for line in output.splitlines():
        match = SUMMARY.match(line.strip().split(":")[-1].strip()) or SUMMARY.match(line.strip())
        if match:
            passed, failed = int(match.group(1)), int(match.group(2))
    elapsed = time.time() - start
    # A suite without a summary line, or with a non-zero exit, has failed.
    if passed is None:
        passed, failed = 0, 1
        print(f"[{name}] no summary line found", flush=True)
    if code != 0 and failed == 0:
        failed = 1
    ok = code == 0 and failed == 0
    tail = "\n".join(output.splitlines()[-15:])
    if not ok:
        print(tail, flush=True)
    print(f"[{name}] {'PASS' if ok else 'FAIL'} ({passed} passed, {failed} failed, {elapsed:.0f} s, log {log})",
          flush=True)
    return ok, passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("suites", nargs="*", help="suite names (default: every tests/unit/*/run and the stages)")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    log_dir = ROOT / "build" / "test-logs"
    log_dir.mkdir(parents=True, exist_ok=True)

    # Synthesis runs early, because the clock-crossing check reads its netlist.
    suites = []
    for stage in ("lint", "synth"):
        suites.append((stage, [str(ROOT / "tests" / stage / "run")]))
    for run in sorted((ROOT / "tests" / "unit").glob("*/run")):
        suites.append((f"unit/{run.parent.name}", [str(run)]))
    for stage in ("top", "xprop", "mutants"):
        suites.append((stage, [str(ROOT / "tests" / stage / "run")]))
    if args.suites:
        suites = [suite for suite in suites if suite[0] in args.suites]
        if not suites:
            print("no suite matched")
            print("0 passed, 1 failed")
            return 1

    known = known_failures()
    total_passed = total_failed = 0
    known_failed = []
    unexpected = []
    for name, command in suites:
        ok, passed, failed = run_suite(name, command, log_dir, args.timeout)
        total_passed += passed
        if ok and name in known:
            print(f"[{name}] listed as a known failure but passed: update tests/known_failures.txt")
            unexpected.append(name)
            total_failed += 1
        elif not ok and name in known:
            known_failed.append(name)
        elif not ok:
            unexpected.append(name)
            total_failed += failed

    # Known failures are listed misses: they run every time and are reported,
    # and only an unlisted failure fails the run.
    print()
    for name in known_failed:
        print(f"known failure (listed miss): {name}: {known[name]}")
    if unexpected:
        print("unexpected results: " + ", ".join(unexpected))
    print(f"{total_passed} passed, {total_failed} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
