#!/usr/bin/env python3
"""Summarize routed timing of several seeds from their nextpnr logs"""

import argparse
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


def main(seeds, ship):
    routed_all = True
    met_all = {}
    print(f"{'seed':>4}  {'domain':<11} {'target':>7} {'constraint':>10} {'achieved':>9}  result  net")
    for seed in seeds:
        path = ROOT / "build" / "pnr" / f"seed{seed}" / "nextpnr.log"
        if not path.exists():
            print(f"{seed:>4}  no log at {path}")
            routed_all = False
            continue
        log = path.read_text(errors="replace")
        figures = last_report(log)
        met_all[seed] = True
        if not figures or "Routing complete" not in log and "Router2 time" not in log:
            print(f"{seed:>4}  routing did not complete")
            routed_all = False
            met_all[seed] = False
        seen = set()
        for net, (achieved, verdict, constraint) in sorted(figures.items()):
            domain, target = domain_of(net)
            seen.add(domain)
            met = verdict == "PASS" and (target is None or achieved >= target)
            met_all[seed] &= met
            target_text = f"{target:7.1f}" if target else "      -"
            print(f"{seed:>4}  {domain:<11} {target_text} {constraint:>10.1f} {achieved:>9.1f}  "
                  f"{'met ' if met else 'MISS'}    {net}")
        for name, _, _ in TARGETS:
            if figures and name not in seen:
                print(f"{seed:>4}  {name:<11} no figure reported")
                met_all[seed] = False

    # every seed routed, every clock met on the shipping seed and on one other
    others = [seed for seed in seeds if seed != ship and met_all.get(seed)]
    for seed in seeds:
        print(f"seed {seed}: {'every clock met' if met_all.get(seed) else 'missed'}"
              f"{' (shipping seed)' if seed == ship else ''}")
    if ship not in seeds:
        print(f"shipping seed {ship} is not among the seeds")
        return 1
    passed = routed_all and met_all.get(ship, False) and bool(others)
    print(f"timing sign-off: {'PASS' if passed else 'FAIL'}, shipping seed {ship}, "
          f"{len(others)} other seed(s) with every clock met")
    return 0 if passed else 1


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="*", default=["1"])
    parser.add_argument("--ship", default=None, help="shipping seed, the first seed by default")
    args = parser.parse_args()
    sys.exit(main(args.seeds, args.ship or args.seeds[0]))
