#!/usr/bin/env python3
"""Summarize routed timing and utilization of several seeds"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# clock nets by the domain they serve, with the specified frequency
TARGETS = [("capture", "clk_capture", 75.0), ("processing", "clk_proc", 100.0),
           ("SRAM", "clk_sram", 160.0), ("Ethernet", "clk_eth", 125.0)]


def domain_of(net):
    for name, key, target in TARGETS:
        if key in net:
            return name, target
    return None, None


def main(seeds):
    rows = []
    failed = False
    for seed in seeds:
        report_path = ROOT / "build" / "pnr" / f"seed{seed}" / "report.json"
        if not report_path.exists():
            print(f"seed {seed}: no report at {report_path}")
            failed = True
            continue
        report = json.loads(report_path.read_text())
        fmax = report.get("fmax")
        if not fmax:
            print(f"seed {seed}: report has no fmax section")
            failed = True
            continue
        for net, figures in sorted(fmax.items()):
            domain, target = domain_of(net)
            achieved = figures["achieved"]
            met = achieved >= figures["constraint"]
            failed |= not met
            rows.append((seed, domain or "other", net, figures["constraint"], achieved, met))
    print(f"{'seed':>4}  {'domain':<11} {'constraint':>10} {'achieved':>9}  result  net")
    for seed, domain, net, constraint, achieved, met in rows:
        print(f"{seed:>4}  {domain:<11} {constraint:>10.1f} {achieved:>9.1f}  {'met ' if met else 'MISS'}    {net}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:] or ["1"]))
