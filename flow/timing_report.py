#!/usr/bin/env python3
"""Summarize routed timing of several seeds from their nextpnr logs"""

import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# domain of each clock net, with the frequency the specification sets
TARGETS = [("capture", "clk_capture", 75.0), ("processing", "clk_proc", 100.0),
           ("SRAM", "clk_sram", 160.0), ("Ethernet", "clk_eth", 125.0)]
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")


def domain_of(net):
    for name, key, target in TARGETS:
        if key in net:
            return name, target
    return "other", None


def last_report(log):
    # nextpnr prints the figures after placement and again after routing
    found = {}
    for match in FMAX.finditer(log):
        found[match.group(1)] = (float(match.group(2)), match.group(3), float(match.group(4)))
    return found


def main(seeds):
    failed = False
    print(f"{'seed':>4}  {'domain':<11} {'target':>7} {'constraint':>10} {'achieved':>9}  result  net")
    for seed in seeds:
        path = ROOT / "build" / "pnr" / f"seed{seed}" / "nextpnr.log"
        if not path.exists():
            print(f"{seed:>4}  no log at {path}")
            failed = True
            continue
        log = path.read_text(errors="replace")
        figures = last_report(log)
        if not figures or "Routing complete" not in log and "Router2 time" not in log:
            print(f"{seed:>4}  routing did not complete")
            failed = True
        seen = set()
        for net, (achieved, verdict, constraint) in sorted(figures.items()):
            domain, target = domain_of(net)
            seen.add(domain)
            met = verdict == "PASS" and (target is None or achieved >= target)
            failed |= not met
            target_text = f"{target:7.1f}" if target else "      -"
            print(f"{seed:>4}  {domain:<11} {target_text} {constraint:>10.1f} {achieved:>9.1f}  "
                  f"{'met ' if met else 'MISS'}    {net}")
        for name, _, _ in TARGETS:
            if figures and name not in seen:
                print(f"{seed:>4}  {name:<11} no figure reported")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or ["1"]))
