# Routed hold check

import json
import os
import pathlib
import re
import sys
import time

TIMING = os.environ.get("HOLD_TIMING", "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")
REPORT = pathlib.Path(os.environ.get("HOLD_REPORT", "build/hold/hold.txt"))

# unmodelled clock skew and jitter, added to every hold requirement
UNCERTAINTY_PS = float(os.environ.get("HOLD_UNCERTAINTY_PS", "0"))

# cells that end a trace without launching data
BOUNDARY = {"TRELLIS_IO", "EHXPLLL", "DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "CLKDIVF",
            "OSCG", "USRMCLK", "GSR", "SGSR", "JTAGG", "DTR", "SEDGA", "EXTREFB", "DCUA", "DELAYF", "DELAYG",
            "DQSBUFM", "DDRDLLA", "PCSCLKDIV", "START"}
CONSTANT = {"GND", "VCC"}
EDGE_DRIVERS = {"ECLKSYNCB", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"}

# cells a clock may come from, and the buffers traced through to reach them
CLOCK_SOURCES = {"EHXPLLL", "TRELLIS_IO", "CLKDIVF", "OSCG", "DCSC", "DCUA", "EXTREFB", "PCSCLKDIV", "DDRDLLA",
                 "DQSBUFM"} | EDGE_DRIVERS
CLOCK_BUFFERS = {"DCCA": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI", "ECLKBRIDGECS": "CLK0"}

# ODDRX1F has no SetupHold entry in the database. Its TXDATA pins load the
# same SCLK-side register as ODDRX2F, so that entry is used instead.
SUBSTITUTE = {"IOLOGIC:MODE=ODDRX1F": "IOLOGIC:MODE=ODDRX2F"}


class HoldError(Exception):
    pass


class Broken:
    """Memo entry of an output whose timing failed, so that every later use fails the same way"""

    def __init__(self, error):
        self.error = error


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


def number(text):
    text = str(text).strip()
    return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(text)


def constant(net):
    """True for a net tied high or low, including the packer's LUT drivers"""
    cell = net.driver.cell
    if cell is None or cell.type in CONSTANT:
        return True
    if cell.type != "TRELLIS_COMB" or parameter(cell, "MODE", "LOGIC") != "LOGIC":
        return False
    return all(entry.second.net is None for entry in items(cell.ports) if entry.second.type == 0)


def parameter(cell, name, default=""):
    for entry in items(cell.params):
        if entry.first == name:
            return str(entry.second).strip()
    return default


# fastest arcs and largest hold times of the speed grade
class CellTiming:
    def __init__(self, path):
        try:
            data = json.loads(pathlib.Path(path).read_text())
            self.arcs = {}
            self.holds = {}
            for cell, entries in data.items():
                for entry in entries:
                    if entry["type"] == "IOPath" and isinstance(entry["from_pin"], str):
                        key = (cell, base(entry["from_pin"]), base(entry["to_pin"]))
                        fastest = min(entry["rising"][0], entry["falling"][0])
                        self.arcs[key] = min(self.arcs.get(key, fastest), fastest)
                    elif entry["type"] == "SetupHold" and isinstance(entry["pin"], str):
                        key = (cell, base(entry["pin"]))
                        self.holds[key] = max(self.holds.get(key, entry["hold"][2]), entry["hold"][2])
        except (OSError, ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
            raise HoldError(f"cannot read the cell timing {path}: {error!r}")
        if not self.arcs or not self.holds:
            raise HoldError(f"no IOPath or SetupHold entries in {path}")

    def arc(self, cells, source, sink):
        found = [self.arcs[(c, source, sink)] for c in cells if (c, source, sink) in self.arcs]
        return min(found) if found else None

    def hold(self, cells, pin):
        found = [self.holds[(SUBSTITUTE.get(c, c), pin)] for c in cells if (SUBSTITUTE.get(c, c), pin) in self.holds]
        return max(found) if found else None

    def fastest(self, cell):
        found = [v for (c, s, _), v in self.arcs.items() if c == cell and s not in ("CLK", "WCK")]
        if not found:
            raise HoldError(f"no combinational arc for {cell}")
        return min(found)


class RoutedDesign:
    def __init__(self, context, timing):
        self.ctx = context
        self.timing = timing
        self.cells = {kv.first: kv.second for kv in items(context.cells)}
        self.ports = {name: {kv.first: kv.second for kv in items(cell.ports)} for name, cell in self.cells.items()}
        self.memo = {}
        self.fallback_arcs = 0
        self.route = {}
        self.clock_leaf = {}
        self.clock_kind = {}
        self.clock_origin = {}
        self.untraced_clocks = {}
        self.read_routing()

    def clock_source(self, net):
        """Kind of a clock net, after tracing it through the clock buffers to its source"""
        driver = net.driver.cell
        kind = "edge" if driver.type in EDGE_DRIVERS else "global" if driver.type == "DCCA" else "fabric"
        seen = set()
        while driver is not None and driver.type in CLOCK_BUFFERS and driver.name not in seen:
            seen.add(driver.name)
            source = self.ports[driver.name].get(CLOCK_BUFFERS[driver.type])
            if source is None or source.net is None:
                return HoldError(f"clock {net.name}: {driver.type} {driver.name} has no input clock")
            driver = source.net.driver.cell
        if driver is None or driver.type not in CLOCK_SOURCES:
            found = "a constant" if driver is None else f"{driver.type} {driver.name}"
            return HoldError(f"clock {net.name} comes from {found}, which is not a clock source")
        self.clock_origin[net.name] = f"{driver.type} {driver.name}"
        return kind

    # routed delays of every sink
    def walk(self, net, wires, sink):
        fastest = slowest = 0.0
        wire = sink
        while str(wire) in wires:
            pip = net.wires[wires[str(wire)]].pip
            if pip is None:
                return fastest, slowest, True
            delay = self.ctx.getPipDelay(pip)
            fastest += self.ctx.getDelayNS(delay.minDelay()) * 1000
            slowest += self.ctx.getDelayNS(delay.maxDelay()) * 1000
            wire = self.ctx.getPipSrcWire(pip)
        return fastest, slowest, False

    def read_routing(self):
        clock_pins = set()
        for name, cell in self.cells.items():
            for pin in self.clock_pins(cell):
                clock_pins.add((name, pin))
        for entry in items(self.ctx.nets):
            net = entry.second
            driver = net.driver.cell
            if constant(net):
                continue
            wires = {str(w.first): w.first for w in items(net.wires)}
            for user in items(net.users):
                cell = user.cell
                if cell.type in BOUNDARY:
                    continue
                sink = self.ctx.getBelPinWire(cell.bel, user.port) if cell.bel is not None else None
                if sink is None:
                    raise HoldError(f"{cell.name}.{user.port} on {net.name} has no routed sink wire")
                fastest, slowest, complete = self.walk(net, wires, sink)
                if (cell.name, user.port) in clock_pins:
                    # The global spine above the row buffers is not in the routing, and
                    # nextpnr gives it no delay, so only the leaf part is seen here.
                    if net.name not in self.clock_kind:
                        self.clock_kind[net.name] = self.clock_source(net)
                    if isinstance(self.clock_kind[net.name], HoldError):
                        self.untraced_clocks[(cell.name, user.port)] = self.clock_kind[net.name]
                        continue
                    self.clock_leaf[(cell.name, user.port)] = (fastest, slowest, net.name)
                elif not complete:
                    raise HoldError(f"routing of {net.name} to {cell.name}.{user.port} is broken")
                else:
                    self.route[(cell.name, user.port)] = fastest

    # cell roles
    def mode(self, cell):
        mode = parameter(cell, "MODE", "LOGIC")
        return {"CCU2": "SCCU2C", "DPRAM": "SDPRAME"}.get(mode, "SLOGICB")

    def ram_keys(self, cell):
        return [f"DP16KD:REGMODE_A={parameter(cell, 'REGMODE_A', 'NOREG')},"
                f"REGMODE_B={parameter(cell, 'REGMODE_B', 'NOREG')}",
                f"DP16KD:WRITEMODE_A={parameter(cell, 'WRITEMODE_A', 'NORMAL')},"
                f"WRITEMODE_B={parameter(cell, 'WRITEMODE_B', 'NORMAL')}"]

    def wide(self, cell):
        return any(number(parameter(cell, f"DATA_WIDTH_{side}", "18")) == 36 for side in "AB")

    def ram_side(self, cell, pin):
        """Port whose clock times a DP16KD pin"""
        group = base(pin)
        # In 36-bit mode port A writes both data buses and port B reads both.
        if self.wide(cell) and group in ("DIA", "DIB"):
            return "A"
        if self.wide(cell) and group in ("DOA", "DOB"):
            return "B"
        if group in ("DIA", "ADA", "CSA", "CEA", "WEA", "OCEA", "RSTA", "DOA"):
            return "A"
        if group in ("DIB", "ADB", "CSB", "CEB", "WEB", "OCEB", "RSTB", "DOB"):
            return "B"
        return None

    def leaf(self, name, clock_pin):
        """Routed clock of a register pin, or None for a tied or unconnected clock"""
        if (name, clock_pin) in self.untraced_clocks:
            raise self.untraced_clocks[(name, clock_pin)]
        return self.clock_leaf.get((name, clock_pin))

    def multiplier_stage(self, cell, operand):
        for stage in (f"INPUT{operand}", "PIPELINE", "OUTPUT"):
            clock = parameter(cell, f"REG_{stage}_CLK", "NONE")
            if clock != "NONE":
                return stage.rstrip("ABC"), clock
        return None, None

    def io_keys(self, cell):
        mode = parameter(cell, "MODE")
        if mode == "IREG_OREG":
            return ["IOLOGIC:MODE=IREG", "IOLOGIC:MODE=OREG", "IOLOGIC:MODE=TSREG"]
        if mode == "IDDRX1_ODDRX1":
            return ["IOLOGIC:MODE=IDDRX1F", "IOLOGIC:MODE=ODDRX1F"]
        if mode in ("IDDRXN", "ODDRXN"):
            keys = []
            if parameter(cell, "IDDRXN.MODE", "NONE") != "NONE":
                keys.append(f"IOLOGIC:MODE={parameter(cell, 'IDDRXN.MODE')}F")
            if parameter(cell, "ODDRXN.MODE", "NONE") != "NONE":
                keys.append(f"IOLOGIC:MODE={parameter(cell, 'ODDRXN.MODE')}F")
            return keys
        raise HoldError(f"I/O cell {cell.name} in mode {mode} is not modelled")

    def clock_pins(self, cell):
        if cell.type == "TRELLIS_FF":
            return ["CLK"]
        if cell.type in ("SIOLOGIC", "IOLOGIC"):
            return ["CLK", "ECLK"]
        if cell.type == "TRELLIS_COMB" and self.mode(cell) == "SDPRAME":
            return ["WCK"]
        if cell.type == "DP16KD":
            return ["CLKA", "CLKB"]
        if cell.type == "MULT18X18D":
            return ["CLK0", "CLK1", "CLK2", "CLK3"]
        return []

    def captures(self, name):
        """Register inputs as (pin, clock pin, hold in ps), and the async or unmodelled pins"""
        cell = self.cells[name]
        found, skipped = [], []
        for pin, info in self.ports[name].items():
            if info.type != 0 or info.net is None or constant(info.net) or pin in self.clock_pins(cell):
                continue
            group = base(pin)
            clock, keys = None, []
            if cell.type == "TRELLIS_FF":
                clock, keys = "CLK", ["SLOGICB"]
                if pin == "LSR" and parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
                    skipped.append((pin, "asynchronous reset"))
                    continue
                # An SRAM read capture flop takes its pad through the DELAYF of
                # the pad's I/O cell; the read eye training and the read
                # budget time that input, not the fabric.
                driver = info.net.driver
                if driver.cell is not None and driver.cell.type in ("SIOLOGIC", "IOLOGIC") and driver.port == "INDD":
                    skipped.append((pin, "pad input through the input delay"))
                    continue
            elif cell.type == "TRELLIS_COMB" and self.mode(cell) == "SDPRAME":
                if pin in ("WD", "WRE") or group == "WAD":
                    clock, keys = "WCK", ["SDPRAME"]
            elif cell.type == "DP16KD":
                side = self.ram_side(cell, pin)
                if side is not None:
                    # A port with a tied or unconnected clock never samples its pins (the spare port of a ROM).
                    if self.leaf(name, f"CLK{side}") is None:
                        skipped.append((pin, f"port {side} clock tied or unconnected"))
                        continue
                    clock, keys = f"CLK{side}", self.ram_keys(cell)
                    if group.startswith("RST") and parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
                        skipped.append((pin, "asynchronous reset"))
                        continue
                    if group in ("DIA", "DIB") and self.wide(cell):
                        group = ("DIA", "DIB")
            elif cell.type == "MULT18X18D":
                operand = group[-1] if group in ("A", "B", "C", "SIGNEDA", "SIGNEDB") else "A"
                stage, clock = self.multiplier_stage(cell, operand)
                if stage is not None:
                    keys = [f"MULT18X18D:REGS={stage}"]
                    if group == "RST" and parameter(cell, "RESETMODE", "SYNC") == "ASYNC":
                        skipped.append((pin, "asynchronous reset"))
                        continue
            elif cell.type in ("SIOLOGIC", "IOLOGIC"):
                clock, keys = "CLK", self.io_keys(cell)
                # The packer puts a tristate register in the SDR TS register, whose hold the database
                # lists only under TSREG, so that figure is used in every mode.
                if group == "TSDATA":
                    keys = ["IOLOGIC:MODE=TSREG"]
                if pin == "PADDI":
                    skipped.append((pin, "pad input"))
                    continue
                # The input delay line hands the pad on through INDD, which the
                # ADC lane budget times, not the fabric.
                if info.net.driver.cell is not None and info.net.driver.port == "INDD":
                    skipped.append((pin, "pad input through the input delay"))
                    continue
                if pin == "LSR" and parameter(cell, "SRMODE", "LSR_OVER_CE") == "ASYNC":
                    skipped.append((pin, "asynchronous reset"))
                    continue
            if clock is None:
                continue
            holds = [self.timing.hold(keys, g) for g in (group if isinstance(group, tuple) else (group,))]
            hold = max((h for h in holds if h is not None), default=None)
            if hold is None:
                skipped.append((pin, "no hold figure"))
                continue
            found.append((pin, clock, hold))
        return found, skipped

    def launch(self, cell, port):
        """Fastest clock-to-out of a register output, with its clock pin"""
        group = base(port)
        if cell.type == "TRELLIS_FF" and port == "Q":
            return self.timing.arc(["SLOGICB"], "CLK", "Q"), "CLK"
        if cell.type == "TRELLIS_COMB" and self.mode(cell) == "SDPRAME" and port == "F":
            return self.timing.arc(["SDPRAME"], "WCK", "F"), "WCK"
        if cell.type == "DP16KD" and group in ("DOA", "DOB"):
            side = self.ram_side(cell, port)
            if self.leaf(cell.name, f"CLK{side}") is None:
                raise HoldError(f"DP16KD {cell.name} drives {port} from port {side}, whose clock is tied or unconnected")
            # The database has no CLKB to DOA arc, which the 36-bit read uses, so CLKB to DOB stands for it.
            return self.timing.arc(self.ram_keys(cell), f"CLK{side}", f"DO{side}"), f"CLK{side}"
        if cell.type == "MULT18X18D" and group == "P":
            for stage in ("OUTPUT", "PIPELINE", "INPUTA", "INPUTB"):
                clock = parameter(cell, f"REG_{stage}_CLK", "NONE")
                if clock != "NONE":
                    return self.timing.arc([f"MULT18X18D:REGS={stage.rstrip('AB')}"], "CLK", "P"), clock
            return None
        if cell.type in ("SIOLOGIC", "IOLOGIC") and group in ("INFF", "RXDATA"):
            return self.timing.arc(self.io_keys(cell), "CLK", group), "CLK"
        return None

    def combinational(self, cell, port):
        """Inputs of a combinational output, each with its fastest arc"""
        if cell.type == "TRELLIS_COMB":
            key = self.mode(cell)
            found = []
            for pin, info in self.ports[cell.name].items():
                if info.type != 0 or info.net is None or pin in ("WCK", "WRE", "WD") or base(pin) == "WAD":
                    continue
                source = "RAD" if key == "SDPRAME" and pin in "ABCD" else base(pin)
                delay = self.timing.arc([key], source, base(port))
                if delay is None:
                    delay = self.timing.fastest(key)
                    self.fallback_arcs += 1
                found.append((pin, delay))
            return found
        if cell.type == "TRELLIS_RAMW":
            return [(pin, 0.0) for pin, info in self.ports[cell.name].items() if info.type == 0 and info.net is not None]
        if cell.type == "MULT18X18D" and self.launch(cell, port) is None:
            found = []
            for pin, info in self.ports[cell.name].items():
                if info.type == 0 and info.net is not None and base(pin) in ("A", "B", "SIGNEDA", "SIGNEDB"):
                    found.append((pin, self.timing.arc(["MULT18X18D:REGS=NONE"], base(pin), "P")))
            return found
        return []

    # earliest arrival at every output, by launching clock
    def output_arrival(self, name, port):
        key = (name, port)
        if key in self.memo:
            if isinstance(self.memo[key], Broken):
                raise self.memo[key].error
            return self.memo[key] or {}
        self.memo[key] = None
        try:
            result = self.arrival_of(name, port)
        except HoldError as error:
            self.memo[key] = Broken(error)
            raise
        self.memo[key] = result
        return result

    def arrival_of(self, name, port):
        cell = self.cells[name]
        result = {}
        if cell.type in BOUNDARY or cell.type in CONSTANT:
            pass
        elif cell.type in ("TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "SIOLOGIC",
                           "IOLOGIC"):
            launched = self.launch(cell, port)
            if launched is not None:
                delay, clock_pin = launched
                if delay is None:
                    raise HoldError(f"no clock-to-out for {cell.type} {name}.{port}")
                leaf = self.leaf(name, clock_pin)
                if leaf is None:
                    raise HoldError(f"{cell.type} {name} drives {port} but has no routed clock on {clock_pin}")
                result[leaf[2]] = (leaf[0] + delay, None)
            for pin, delay in self.combinational(cell, port):
                if delay is None:
                    raise HoldError(f"no arc for {cell.type} {name}.{pin} -> {port}")
                for domain, (time, _) in self.input_arrival(name, pin).items():
                    if domain not in result or time + delay < result[domain][0]:
                        result[domain] = (time + delay, pin)
            if launched is None and not self.combinational(cell, port) and cell.type != "TRELLIS_COMB":
                raise HoldError(f"no timing for {cell.type} output {name}.{port}")
        else:
            raise HoldError(f"cell type {cell.type} ({name}) is not modelled")
        return result

    def input_arrival(self, name, pin):
        info = self.ports[name].get(pin)
        if info is None or info.net is None or constant(info.net):
            return {}
        driver = info.net.driver
        route = self.route.get((name, pin))
        if route is None:
            raise HoldError(f"no routed delay for {name}.{pin}")
        upstream = self.output_arrival(driver.cell.name, driver.port)
        return {domain: (time + route, None) for domain, (time, _) in upstream.items()}

    def path(self, name, pin, domain, arrival):
        """Pins of the earliest path with their arrival in ps, first to last"""
        hops = [(f"{name}.{pin}", arrival)]
        while True:
            driver = self.ports[name][pin].net.driver
            name, port = driver.cell.name, driver.port
            memo = self.memo.get((name, port))
            entry = memo.get(domain) if isinstance(memo, dict) else None
            if entry is None:
                return list(reversed(hops))
            hops.append((f"{name}.{port}", entry[0]))
            if entry[1] is None:
                return list(reversed(hops))
            pin = entry[1]


def display(net):
    return net.replace("$glbnet$", "")


def main(context):
    started = time.time()
    print(f"hold check: cell timing from {TIMING}", flush=True)
    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    failures = []
    untraced = {}
    domains = {}
    reasons = {}
    kinds = {}
    design = None
    try:
        timing = CellTiming(TIMING)
        design = RoutedDesign(context, timing)
        print(f"hold check: {len(design.cells)} cells, {len(design.route)} routed data sinks, "
              f"{len(design.clock_leaf)} clock pins, {time.time() - started:.0f} s", flush=True)

        # registers of each clock, and those whose clock cannot be traced
        for (name, pin), error in sorted(design.untraced_clocks.items()):
            untraced.setdefault(str(error), []).append(f"{name}.{pin}")
        for (name, pin), (_, _, net) in design.clock_leaf.items():
            domain = domains.setdefault(net, {"kind": design.clock_kind[net], "registers": set(), "endpoints": 0,
                                              "checked": 0, "crossing": 0, "pins": 0, "skipped": 0,
                                              "violations": 0, "worst": None})
            domain["registers"].add(name)

        # every register input against its own clock
        for name in sorted(design.cells):
            try:
                captures, skipped = design.captures(name)
            except HoldError as error:
                untraced.setdefault(str(error), []).append(name)
                continue
            for pin, clock_pin, hold in captures:
                try:
                    leaf = design.leaf(name, clock_pin)
                    if leaf is None:
                        raise HoldError(f"{design.cells[name].type} {name}.{pin} has no routed clock on {clock_pin}")
                    arrivals = design.input_arrival(name, pin)
                except HoldError as error:
                    untraced.setdefault(str(error), []).append(f"{name}.{pin}")
                    continue
                domain = domains[leaf[2]]
                domain["endpoints"] += 1
                domain["crossing"] += sum(1 for d in arrivals if d != leaf[2])
                if not arrivals:
                    domain["pins"] += 1
                if leaf[2] not in arrivals:
                    continue
                arrival = arrivals[leaf[2]][0]
                required = leaf[1] + hold + UNCERTAINTY_PS
                slack = arrival - required
                domain["checked"] += 1
                kinds[design.cells[name].type] = kinds.get(design.cells[name].type, 0) + 1
                if slack < 0:
                    domain["violations"] += 1
                if domain["worst"] is None or slack < domain["worst"]["slack"]:
                    domain["worst"] = {"slack": slack, "arrival": arrival, "required": required, "hold": hold,
                                       "clock": leaf[1], "path": design.path(name, pin, leaf[2], arrival)}
            clocks = [design.clock_leaf[(name, p)] for p in design.clock_pins(design.cells[name])
                      if (name, p) in design.clock_leaf]
            if skipped and clocks:
                domains[clocks[0][2]]["skipped"] += len(skipped)
            for pin, reason in skipped:
                group = (design.cells[name].type, base(pin), reason)
                reasons[group] = reasons.get(group, 0) + 1
    except HoldError as error:
        failures.append(str(error))

    # every cell that could not be traced, once per cause
    for index, (message, where) in enumerate(sorted(untraced.items())):
        if index == 40:
            failures.append(f"{len(untraced) - 40} more causes of untraced register inputs")
            break
        failures.append(f"{message} (stops {len(where)} register pin(s), first {where[0]})")

    # verdict of each clock
    rows = []
    for net, domain in sorted(domains.items()):
        worst = domain["worst"]
        if domain["violations"]:
            result = "VIOLATED"
            failures.append(f"{display(net)}: {domain['violations']} hold violation(s), worst {worst['slack']:.0f} ps")
        elif domain["checked"]:
            result = "met"
        elif domain["kind"] == "edge" and domain["endpoints"] == 0:
            result = "edge clock, no fabric path"
        elif domain["endpoints"] == 0:
            result = "constant inputs only"
        else:
            result = "NO PATH"
            failures.append(f"{display(net)}: {domain['endpoints']} register input(s), none launched on this clock")
        rows.append((net, domain, result))

    lines = [f"hold check, uncertainty {UNCERTAINTY_PS:.0f} ps, fallback arcs "
             f"{design.fallback_arcs if design else 0}", "",
             f"{'clock':<24} {'kind':<7} {'regs':>6} {'inputs':>7} {'checked':>7} {'crossing':>8} {'pins':>5} "
             f"{'skipped':>7} {'worst ps':>8}  result"]
    for net, domain, result in rows:
        slack = "" if domain["worst"] is None else f"{domain['worst']['slack']:.0f}"
        lines.append(f"{display(net):<24} {domain['kind']:<7} {len(domain['registers']):>6} {domain['endpoints']:>7} "
                     f"{domain['checked']:>7} {domain['crossing']:>8} {domain['pins']:>5} {domain['skipped']:>7} "
                     f"{slack:>8}  {result}")
    if design is not None:
        lines += ["", "clock sources:"]
        lines += [f"  {display(net):<24} {design.clock_origin.get(net, 'untraced')}" for net, _, _ in rows]
    for net, domain, result in rows:
        worst = domain["worst"]
        if worst is None:
            continue
        lines += ["", f"worst path on {display(net)}: arrival {worst['arrival']:.0f} ps, required {worst['required']:.0f} "
                  f"ps (clock leaf {worst['clock']:.0f}, hold {worst['hold']:.0f}, uncertainty {UNCERTAINTY_PS:.0f}), "
                  f"slack {worst['slack']:.0f} ps"]
        lines += [f"  {at:>7.0f}  {hop}" for hop, at in worst["path"]]
    lines += ["", "register inputs checked: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))]
    lines += ["", "register inputs not checked:"]
    lines += [f"  {count:>6} {kind} {pin}, {reason}" for (kind, pin, reason), count in sorted(reasons.items())]
    lines.append("")
    for failure in failures:
        lines.append(f"error: {failure}")
    checked = sum(domain["checked"] for domain in domains.values())
    lines.append(f"hold check: {checked} register inputs checked on {len(domains)} clocks in "
                 f"{time.time() - started:.0f} s, {len(failures)} failed")
    REPORT.parent.mkdir(parents=True, exist_ok=True)
    REPORT.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    if failures:
        raise RuntimeError(f"{len(failures)} hold check(s) failed, see {REPORT}")


main(ctx)  # noqa: F821
