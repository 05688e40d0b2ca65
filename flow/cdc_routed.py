# Routed bounds of the clock crossings

import hashlib
import json
import os
import pathlib
import re
import sys
import time

ROOT = pathlib.Path(os.environ.get("CDC_ROOT", os.getcwd()))
sys.path.insert(0, str(ROOT / "scripts"))
import cdc_check  # noqa: E402

NETLIST = os.environ.get("CDC_NETLIST", "build/synth/focuser_top.json")
LPF = os.environ.get("CDC_LPF", "constraints/focuser.lpf")
REPORT = pathlib.Path(os.environ.get("CDC_REPORT", "build/cdc/routed.txt"))
TIMING = os.environ.get("CDC_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

# cells that keep their netlist names through packing
NAMED = {"TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL"}
PLACEHOLDER = "$floorplan_reserved_"
PAD_CELLS = {"TRELLIS_IO", "$_TBUF_", "IOLOGIC", "SIOLOGIC", "BB", "IB", "OB", "OBZ"} | set(cdc_check.IO_REGISTERS)

BOUNDED = {"Gray pointer", "sync_bit bus", "sync_bit", "sync_pulse", "FIFO read data", "handshake data"}
UNBOUNDED = {"reset_sync", "reset_local", "restart sequence"}


def items(mapping):
    iterator = iter(mapping)
    found = []
    while True:
        try:
            found.append(next(iterator))
        except StopIteration:
            return found


def base(pin):
    return re.sub(r"\d+$", "", pin)


# cell timing of the speed grade, worst corner
class CellTiming:
    def __init__(self, path):
        data = json.loads(pathlib.Path(path).read_text())
        self.arcs = {}
        self.setup = {}
        for cell, entries in data.items():
            for entry in entries:
                if entry["type"] == "IOPath" and isinstance(entry["from_pin"], str):
                    key = (cell, base(entry["from_pin"]), base(entry["to_pin"]))
                    self.arcs[key] = max(self.arcs.get(key, 0), *entry["rising"], *entry["falling"])
                elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                    key = (cell, base(entry["pin"]))
                    self.setup[key] = max(self.setup.get(key, 0), *entry["setup"])

    def arc(self, cell, source, sink):
        if cell.startswith("DP16KD"):
            found = [v for (c, s, t), v in self.arcs.items() if c.startswith("DP16KD") and s == source and t == sink]
            if found:
                return max(found)
        if (cell, source, sink) in self.arcs:
            return self.arcs[(cell, source, sink)]
        # unknown pair, take the slowest combinational arc of the cell
        found = [v for (c, s, _), v in self.arcs.items() if c == cell and s not in ("CLK", "WCK")]
        if not found:
            raise KeyError(f"no timing for {cell} {source} -> {sink}")
        return max(found)

    def setup_time(self, cell, pin):
        found = [v for (c, p), v in self.setup.items() if (c == cell or c.startswith(cell + ":")) and p == base(pin)]
        if not found:
            raise KeyError(f"no setup time for {cell} {pin}")
        return max(found)


class RoutedDesign:
    def __init__(self, context, timing):
        self.ctx = context
        self.timing = timing
        self.cells = {kv.first: kv.second for kv in items(context.cells)}
        self.route = {}
        for entry in items(context.nets):
            net = entry.second
            for user in items(net.users):
                self.route[(user.cell.name, user.port)] = context.getNetinfoRouteDelay(net, user)
        self.memo = {}

        # cells split by the packer keep the netlist name before a $
        self.parts = {}
        for name in self.cells:
            for index, character in enumerate(name):
                if character == "$" and index:
                    self.parts.setdefault(name[:index], []).append(name)

    def sdf_cell(self, cell):
        if cell.type == "TRELLIS_COMB":
            mode = str(dict((k.first, str(k.second)) for k in items(cell.params)).get("MODE", "LOGIC")).strip()
            return {"CCU2": "SCCU2C", "DPRAM": "SDPRAME"}.get(mode, "SLOGICB")
        if cell.type == "TRELLIS_FF":
            return "SLOGICB"
        if cell.type == "DP16KD":
            return "DP16KD"
        return None

    def ports(self, cell):
        return {kv.first: kv.second for kv in items(cell.ports)}

    def launch(self, cell, port):
        """Clock-to-out of a source register or memory"""
        if cell.type == "TRELLIS_FF" and port == "Q":
            return self.timing.arc("SLOGICB", "CLK", "Q")
        if cell.type == "TRELLIS_COMB" and self.sdf_cell(cell) == "SDPRAME" and port == "F":
            return self.timing.arc("SDPRAME", "WCK", "F")
        if cell.type == "DP16KD" and port.startswith("DO"):
            side = "A" if port.startswith("DOA") else "B"
            return self.timing.arc("DP16KD", f"CLK{side}", f"DO{side}")
        return None

    def input_arrival(self, cell_name, port, sources):
        cell = self.cells[cell_name]
        info = self.ports(cell).get(port)
        if info is None or info.net is None or info.net.driver.cell is None:
            return None
        driver = info.net.driver
        at = self.output_arrival(driver.cell.name, driver.port, sources)
        if at is None:
            return None
        if (cell_name, port) not in self.route:
            raise KeyError(f"no routed delay for {cell_name}.{port}")
        return at + self.route[(cell_name, port)]

    def output_arrival(self, cell_name, port, sources):
        key = (cell_name, port, sources)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        cell = self.cells[cell_name]
        result = None
        if cell_name in sources:
            result = self.launch(cell, port)
        elif cell.type == "TRELLIS_RAMW":
            for name, info in self.ports(cell).items():
                if info.type == 0 and info.net is not None:
                    at = self.input_arrival(cell_name, name, sources)
                    if at is not None:
                        result = at if result is None else max(result, at)
        elif cell.type == "TRELLIS_COMB":
            sdf = self.sdf_cell(cell)
            inputs = ["A", "B", "C", "D"] if sdf == "SDPRAME" else \
                [n for n, i in self.ports(cell).items() if i.type == 0 and n not in ("WCK", "WRE", "CLK", "LSR")]
            for name in inputs:
                at = self.input_arrival(cell_name, name, sources)
                if at is not None:
                    at += self.timing.arc(sdf, base(name), base(port))
                    result = at if result is None else max(result, at)
        self.memo[key] = result
        return result

    def source_cells(self, name):
        found = ([name] if name in self.cells else []) + self.parts.get(name, [])
        if not found:
            raise KeyError(f"source {name} is not in the routed design")
        return found

    def bit_delay(self, bit):
        """Launch to capture of one crossing bit, in ps, including the setup time"""
        destination = bit["destination"]
        if destination not in self.cells:
            raise KeyError(f"destination {destination} is not in the routed design")
        cell = self.cells[destination]
        sources = tuple(sorted(self.source_cells(bit["source"])))
        pins = [bit["pin"]]
        if cell.type == "TRELLIS_FF" and bit["pin"] in ("DI", "M"):
            pins = ["DI", "M"]
        best = None
        for pin in pins:
            at = self.input_arrival(destination, pin, sources)
            if at is not None:
                at += self.timing.setup_time(self.sdf_cell(cell) or cell.type, pin)
                best = at if best is None else max(best, at)
        if best is None:
            raise KeyError(f"no routed path from {bit['source']} to {destination}.{bit['pin']}")
        return best


def netlist_registers(netlist):
    """Named cells of the synthesized netlist, and the registers the packer may move into I/O cells"""
    found, movable = set(), set()
    port_bits = {bit for port in netlist.ports.values() if port["direction"] != "input" for bit in port["bits"]}
    for name, cell in netlist.cells.items():
        if cell["type"] not in NAMED:
            continue
        found.add(f"{cell['type']} {name}")
        output = netlist.pins(name).get("Q")
        loads = netlist.loads.get(output, [])
        if cell["type"] == "TRELLIS_FF" and (output in port_bits or
                                             any(netlist.cells[load]["type"] in PAD_CELLS for load, _ in loads)):
            movable.add(f"{cell['type']} {name}")
    return found, movable


def routed_registers(context):
    # the floorplan's empty placeholder cells are not part of the design
    return {f"{entry.second.type} {entry.first}" for entry in items(context.cells)
            if entry.second.type in NAMED and not str(entry.first).startswith(PLACEHOLDER)}


def bound_rule(group, domains, stages_by_fifo):
    source_ns = min(1000.0 / domains[d]["mhz"] for d in group["source_domains"])
    destination_ns = 1000.0 / domains[group["destination_domain"]]["mhz"]
    kind = group["kind"]
    if kind in ("Gray pointer", "sync_bit bus"):
        return min(source_ns, destination_ns), True
    if kind in ("sync_bit", "sync_pulse"):
        return destination_ns, False
    stages = group.get("stages") or stages_by_fifo.get((group["instance"], group["destination_domain"])) or 2
    return stages * destination_ns, False


def main(context):
    started = time.time()
    print(f"cdc routed: reading {NETLIST}", flush=True)
    failures = []
    try:
        analysis = cdc_check.analyse(NETLIST, LPF)
    except cdc_check.NetlistError as error:
        raise RuntimeError(f"cdc routed: {error}")
    domains = {info["name"]: info for info in analysis.domains.values()}
    timing = CellTiming(TIMING)
    design = RoutedDesign(context, timing)

    # the crossing list is only valid for the netlist that was placed
    expected, movable = netlist_registers(analysis.netlist)
    present = routed_registers(context)
    extra, missing = sorted(present - expected), sorted(expected - present - movable)
    moved = len(expected & movable) - len(present & movable)
    names = hashlib.sha256("\n".join(sorted(present)).encode()).hexdigest()
    header = [f"netlist {NETLIST}, sha256 {analysis.netlist.digest}",
              f"registers: {len(expected)} in the netlist, {len(present)} in the routed design (names sha256 "
              f"{names[:16]}), {moved} moved into I/O cells, {len(missing)} missing, {len(extra)} unknown"]
    if missing or extra:
        failures.append(f"the routed design was not made from {NETLIST}: {len(missing)} register(s) of the netlist "
                        f"missing (first {missing[:1]}), {len(extra)} not in the netlist (first {extra[:1]})")

    # pointer synchronizer depth of each FIFO side
    stages_by_fifo = {}
    for group in analysis.groups:
        if group["kind"] == "Gray pointer":
            fifo = group["instance"].rpartition(".")[0]
            stages_by_fifo[(fifo, group["destination_domain"])] = group["stages"]

    rows = []
    for group in analysis.groups:
        label = f"{group['kind']} {group['instance']}"
        if group["kind"] in UNBOUNDED:
            rows.append((group, None, None, None, "not bounded"))
            continue
        if group["kind"] not in BOUNDED:
            failures.append(f"{label}: no bound for this kind")
            rows.append((group, None, None, None, "no bound"))
            continue
        missing = [d for d in group["source_domains"] + [group["destination_domain"]] if not domains[d]["mhz"]]
        if missing:
            failures.append(f"{label}: no frequency for {', '.join(missing)}")
            rows.append((group, None, None, None, "no frequency"))
            continue
        bound, skewed = bound_rule(group, domains, stages_by_fifo)
        bits = [b for b in group["bits"] if b["pin"] != "read"]
        if not bits:
            rows.append((group, None, None, bound, "inside block RAM"))
            continue
        try:
            delays = [design.bit_delay(b) / 1000.0 for b in bits]
        except KeyError as error:
            failures.append(f"{label}: {error.args[0]}")
            rows.append((group, None, None, bound, "not found"))
            continue
        worst = max(delays)
        skew = worst - min(delays) if skewed and len(delays) > 1 else None
        ok = worst <= bound and (skew is None or skew <= bound)
        if not ok:
            failures.append(f"{label}: {worst:.3f} ns (skew {skew if skew is not None else 0:.3f} ns) "
                            f"against {bound:.3f} ns")
        rows.append((group, worst, skew, bound, "ok" if ok else "VIOLATED"))

    # print and keep the table
    lines = header + ["", f"{'kind':<16} {'from':<12} {'to':<12} {'bits':>4} {'delay':>7} {'skew':>7} {'bound':>7}  result  instance"]
    for group, worst, skew, bound, result in rows:
        lines.append(f"{group['kind']:<16} {','.join(group['source_domains']):<12} "
                     f"{group['destination_domain'] or '':<12} {group['width']:>4} "
                     f"{'' if worst is None else f'{worst:.3f}':>7} {'' if skew is None else f'{skew:.3f}':>7} "
                     f"{'' if bound is None else f'{bound:.3f}':>7}  {result:<7} {group['instance']}")
    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    lines += ["", f"{len(rows)} crossings listed: " + ", ".join(f"{count} {result}" for result, count in sorted(counts.items()))]
    unsynchronized = [g for g in analysis.groups if g["kind"] == "UNSYNCHRONIZED"]
    for group in unsynchronized:
        failures.append(f"unsynchronized crossing into {group['instance']} ({group['location']})")
    for error in analysis.errors:
        failures.append(error)
    for failure in failures:
        lines.append(f"error: {failure}")
    checked = sum(1 for row in rows if row[4] == "ok")
    lines.append(f"cdc routed: run time {time.time() - started:.0f} s")
    lines.append(f"cdc routed: {checked} within bound, {len(failures)} failed")
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    REPORT.write_text("\n".join(lines) + "\n")
    REPORT.with_suffix(".json").write_text(json.dumps([
        {"kind": g["kind"], "instance": g["instance"], "from": g["source_domains"], "to": g["destination_domain"],
         "delay_ns": w, "skew_ns": s, "bound_ns": b, "result": r} for g, w, s, b, r in rows], indent=1))
    print("\n".join(lines), flush=True)
    if failures:
        raise RuntimeError(f"{len(failures)} clock-crossing check(s) failed, see {REPORT}")


main(ctx)  # noqa: F821
