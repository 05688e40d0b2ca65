# Routed pad-to-flop delay of the read capture flops
#
# Run by nextpnr-ecp5 with --post-route on the subsystem placed on its pins.
# The routing walk is the one of flow/cdc_routed.py. Each byte lane of nine
# DQ pins is trained to one edge and one DELAYF setting, so the lane's eye is
# the flops' common eye, narrowed by the spread of their pad-to-flop delays.
# The spread of each lane, from the fastest route on the fast corner to the
# slowest on the slow corner over both capture flops of its nine pins, is
# checked against SPREAD_LIMIT_NS, the spread that leaves the least width of
# the read budget (92 steps of 20 ps) at the training's least accepted width
# (60 steps): (92 - 60) x 0.020 = 0.64 ns (External interface budgets, SRAM
# read with the returned clock).

import json
import os
import pathlib
import re

ROOT = pathlib.Path(os.environ["CDC_ROOT"])
SPREAD_LIMIT_NS = float(os.environ.get("CAPTURE_SPREAD_LIMIT_NS", "0.64"))
LANE_BITS = 9
REPORT = pathlib.Path(os.environ.get("CAPTURE_PAD_REPORT", "capture_pads.json"))
CAPTURE = re.compile(r"(g_bank\[\d+\]).*g_dq\[(\d+)\]\.capture_(rise|fall)")

# load the routed design walk without running the clock-crossing check
source = (ROOT / "flow/cdc_routed.py").read_text()
source = source[:source.rindex("main(ctx)")]
scope = {"__name__": "cdc_routed", "__file__": str(ROOT / "flow/cdc_routed.py")}
exec(compile(source, "cdc_routed.py", "exec"), scope)

design = scope["RoutedDesign"](ctx, None)  # noqa: F821
groups = design.capture_pins()
flops = sum(group["flops"] for group in groups.values())
if flops != 288:
    raise RuntimeError(f"capture_pads: {flops} capture flops found, 288 expected (both edges of 144 DQ pins)")

# list each flop with its pad and slice, and collect the lanes
rows, lanes = [], {}
for (clock, chip), group in sorted(groups.items()):
    for fastest, slowest, name in group["pad"]:
        cell = design.cells[name]
        match = CAPTURE.search(name)
        if match is None:
            raise RuntimeError(f"capture_pads: {name} names no bank, DQ pin and edge")
        bank, pin, edge = match.group(1), int(match.group(2)), match.group(3)
        rows.append({"clock": clock, "chip": chip, "bank": bank, "pin": pin, "edge": edge, "flop": name,
                     "bel": str(cell.bel), "min_ns": fastest / 1000, "max_ns": slowest / 1000})
        lanes.setdefault((bank, pin // LANE_BITS), []).append((fastest / 1000, slowest / 1000, pin, edge))
REPORT.write_text(json.dumps(rows, indent=1))

# each lane's spread against the limit
failed = 0
print(f"capture_pads: {'bank':<10} {'lane':>4} {'flops':>5} {'min':>6} {'max':>6} {'spread':>6} {'limit':>6}")
for (bank, lane), entries in sorted(lanes.items()):
    if len(entries) != 2 * LANE_BITS:
        raise RuntimeError(f"capture_pads: {bank} lane {lane} has {len(entries)} capture flops, "
                           f"{2 * LANE_BITS} expected")
    least = min(entry[0] for entry in entries)
    most = max(entry[1] for entry in entries)
    spread = most - least
    result = "ok" if spread <= SPREAD_LIMIT_NS else "FAIL"
    failed += result == "FAIL"
    print(f"capture_pads: {bank:<10} {lane:>4} {len(entries):>5} {least:>6.3f} {most:>6.3f} {spread:>6.3f} "
          f"{SPREAD_LIMIT_NS:>6.3f}  {result}")
print(f"capture_pads: {len(lanes) - failed} of {len(lanes)} byte lanes within their spread limit")
