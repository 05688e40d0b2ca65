# Routed pad-to-flop delay of the read capture flops
#
# Run by nextpnr-ecp5 with --post-route on the subsystem placed on its pins.
# The routing walk is the one of flow/cdc_routed.py. The worst t_PAD of each
# returned clock and chip is checked against the read budget's limit, which
# is the least assumed t_INS less the setup edge of the chip's window.

import json
import os
import pathlib
import re

ROOT = pathlib.Path(os.environ["CDC_ROOT"])
T_INS_MIN_NS = 1.5
LIMIT_NS = {0: T_INS_MIN_NS - 0.275, 1: T_INS_MIN_NS - 0.675}
REPORT = pathlib.Path(os.environ.get("CAPTURE_PAD_REPORT", "capture_pads.json"))

# load the routed design walk without running the clock-crossing check
source = (ROOT / "flow/cdc_routed.py").read_text()
source = source[:source.rindex("main(ctx)")]
scope = {"__name__": "cdc_routed", "__file__": str(ROOT / "flow/cdc_routed.py")}
exec(compile(source, "cdc_routed.py", "exec"), scope)

design = scope["RoutedDesign"](ctx, None)  # noqa: F821
groups = design.capture_pins()
flops = sum(group["flops"] for group in groups.values())
if flops != 144:
    raise RuntimeError(f"capture_pads: {flops} capture flops found, 144 expected")

# list each flop with its pad and slice
rows, worst = [], {}
for (clock, chip), group in sorted(groups.items()):
    for fastest, slowest, name in group["pad"]:
        cell = design.cells[name]
        pad = design.ports(cell)["M" if "M" in design.ports(cell) and design.ports(cell)["M"].net else "DI"]
        rows.append({"clock": clock, "chip": chip, "flop": name, "bel": str(cell.bel),
                     "pad": str(pad.net.driver.cell.bel), "min_ns": fastest / 1000, "max_ns": slowest / 1000})
    worst[(clock, chip)] = max(group["pad"], key=lambda entry: entry[1])
REPORT.write_text(json.dumps(rows, indent=1))

# print the worst flop of each clock and chip
failed = 0
print(f"capture_pads: {'clock pad':<12} {'chip':>4} {'flops':>5} {'min':>6} {'max':>6} {'limit':>6}  slowest")
for (clock, chip), (fastest, slowest, name) in sorted(worst.items()):
    group = groups[(clock, chip)]
    least = min(entry[0] for entry in group["pad"]) / 1000
    result = "ok" if slowest / 1000 <= LIMIT_NS[chip] else "FAIL"
    failed += result == "FAIL"
    print(f"capture_pads: {clock:<12} {chip:>4} {group['flops']:>5} {least:>6.3f} {slowest / 1000:>6.3f} "
          f"{LIMIT_NS[chip]:>6.3f}  {result} {re.sub(r'^.*u_pins.', '', name)}")
print(f"capture_pads: {len(worst) - failed} of {len(worst)} clock and chip groups within their limit")
