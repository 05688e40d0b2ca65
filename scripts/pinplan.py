#!/usr/bin/env python3
"""Pin and bank plan"""

import argparse
import json
import os
import re
import sys

DEFAULT_DB = "/usr/local/share/trellis/database/ECP5"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

PINS_USED = 237
BANK_SPARE = {0: 0, 1: 0, 2: 0, 7: 0, 6: 1}
BANK_VCCIO = {0: 2.5, 1: 2.5, 2: 2.5, 3: 2.5, 6: 2.5, 7: 2.5, 4: 3.3, 8: 3.3}
IO_VCCIO = {"LVCMOS25": 2.5, "LVCMOS33": 3.3, "LVDS": 2.5}

PLANTS = ("dco-not-eclk", "osc-bank4", "vccio", "sram-a-bank", "lvds-complement",
          "sram-b-gap", "double-use", "return-not-pclk", "return-other-bank", "trigger-bank")

SRAM_BANKS = {"sa_": (0, 7, 6), "sb_": (1, 2, 3)}


class PlanError(Exception):
    pass


def fail(message):
    raise PlanError(message)


# database

def need(mapping, key, where):
    if key not in mapping:
        fail(f"{where}: field '{key}' is missing from the Trellis database")
    return mapping[key]


def load_pins(db):
    path = os.path.join(db, DEVICE, "iodb.json")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as f:
        iodb = json.load(f)
    package = need(need(iodb, "packages", path), PACKAGE, path)
    meta = {}
    for entry in need(iodb, "pio_metadata", path):
        for key in ("row", "col", "pio", "bank"):
            need(entry, key, "pio_metadata")
        meta[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    for name, loc in package.items():
        key = (need(loc, "row", name), need(loc, "col", name), need(loc, "pio", name))
        if key not in meta:
            fail(f"pin {name}: no pio_metadata entry for R{key[0]}C{key[1]}{key[2]}")
        m = meta[key]
        pins[name] = dict(name=name, row=key[0], col=key[1], pio=key[2],
                          bank=m["bank"], function=m.get("function", ""))
    max_row = max(p["row"] for p in pins.values())
    max_col = max(p["col"] for p in pins.values())
    for p in pins.values():
        if p["row"] == 0:
            p["side"] = "top"
        elif p["row"] == max_row:
            p["side"] = "bottom"
        elif p["col"] == 0:
            p["side"] = "left"
        elif p["col"] == max_col:
            p["side"] = "right"
        else:
            fail(f"pin {p['name']} is on no edge")
    return pins, max_row, max_col


def read_bits(db, tile_type):
    path = os.path.join(db, "tiledata", tile_type, "bits.db")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as f:
        return f.read().splitlines()


def left_eclk_sources(db):
    """Signals that the left edge clock input muxes (ECLKI) can select"""
    sources = set()
    sink = None
    for line in read_bits(db, "ECLK_L"):
        if line.startswith(".mux "):
            sink = line.split()[1]
        elif line.startswith("."):
            sink = None
        elif sink and "ECLKI" in sink and line.strip():
            sources.add(line.split()[0])
    if not sources:
        fail("ECLK_L: no ECLKI mux found")
    return sources


def pll_pad_inputs(db):
    """Pads wired directly to a PLL reference input, as (row, col, pio, pll tile)"""
    path = os.path.join(db, DEVICE, "tilegrid.json")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as f:
        grid = json.load(f)
    pads = set()
    pattern = re.compile(r"85K_([NS]\d+)?([EW]\d+)?_JPADDI([A-D])_PIO")
    for tile_name, tile in grid.items():
        tile_type = need(tile, "type", tile_name)
        if not re.fullmatch(r"PLL0_(UL|UR|LL|LR)", tile_type):
            continue
        location = re.search(r"R(\d+)C(\d+)", tile_name)
        row, col = int(location.group(1)), int(location.group(2))
        for line in read_bits(db, tile_type):
            if not line.startswith(".fixed_conn") or "REFCLK" not in line:
                continue
            match = pattern.search(line)
            if not match:
                continue
            dr = match.group(1) or "N0"
            dc = match.group(2) or "E0"
            pad_row = row + (-1 if dr[0] == "N" else 1) * int(dr[1:])
            pad_col = col + (1 if dc[0] == "E" else -1) * int(dc[1:])
            pads.add((pad_row, pad_col, match.group(3), tile_type))
    if not pads:
        fail("no PLL reference pad found in the PLL tiles")
    return pads


# ports

def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def sram_ports(prefix, clock_first, clock_last):
    middle = ([f"{prefix}_clk[{clock_first}]"] + bus(f"{prefix}_a", 21)
              + [f"{prefix}_ce_n", f"{prefix}_we_n", f"{prefix}_adv", f"{prefix}_clk[{clock_last}]"])
    return middle


def add_return_clock(pins, prefix, run, ports):
    """Put the returned clock on the PCLK input of the run nearest the control group"""
    control = ports.index(next(p for p in ports if "_clk[" in p))
    candidates = [i for i, n in enumerate(run)
                  if pins[n]["function"].startswith("PCLKT") and pins[n]["bank"] in SRAM_BANKS[prefix]]
    if not candidates:
        fail(f"{prefix}*: no PCLK input in the run")
    index = min(candidates, key=lambda i: (abs(i - control), i))
    return ports[:index] + [f"{prefix}clk_ret"] + ports[index:]


# plan

def perimeter_key(pin, max_row, max_col):
    """Clockwise position from the top-left corner"""
    order = "ABCD".index(pin["pio"])
    if pin["side"] == "top":
        return (0, pin["col"], order)
    if pin["side"] == "right":
        return (1, pin["row"], order)
    if pin["side"] == "bottom":
        return (2, max_col - pin["col"], 3 - order)
    return (3, max_row - pin["row"], 3 - order)


def make_plan(pins, max_row, max_col, plant):
    def clockwise(names):
        return sorted(names, key=lambda n: perimeter_key(pins[n], max_row, max_col))

    def in_bank(bank):
        return [n for n in pins if pins[n]["bank"] == bank]

    def by_function(function):
        found = [n for n in pins if pins[n]["function"] == function]
        if len(found) != 1:
            fail(f"function {function}: {len(found)} pins in the database")
        return found[0]

    def partner(name):
        p = pins[name]
        other = {"A": "B", "C": "D"}.get(p["pio"])
        for n, q in pins.items():
            if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], other):
                return n
        fail(f"pin {name} has no complement in the package")

    plan = {}

    def place(port, pin, io_type, group):
        plan[port] = dict(pin=pin, io_type=io_type, group=group)

    # ADC group at the top of bank 6, next to bank 7
    bank6 = clockwise(in_bank(6))
    adc_pairs = [n for n in reversed(bank6) if pins[n]["pio"] in "AC"]
    dco = by_function("PCLKT6_1")
    fco = by_function("PCLKT6_0")
    lvds = [("adc_dco", dco), ("adc_fco", fco)]
    rest = [n for n in adc_pairs if n not in (dco, fco)]
    for i in range(4):
        lvds.append((f"adc_d[{i}]", rest[i]))
    lvds_pins = set()
    for port, pin in lvds:
        place(port, pin, "LVDS", "ADC LVDS")
        lvds_pins.add(pin)
        if pins[pin]["pio"] in "AC":
            lvds_pins.add(partner(pin))

    # SRAM A clockwise from bank 6 to the end of bank 0
    # Leave the bank 6 pin next to the ADC group free, as a guard between the LVDS
    # inputs and the SRAM outputs.
    run_a = [n for n in bank6 if n not in lvds_pins][:-1]
    run_a += clockwise(in_bank(7)) + clockwise(in_bank(0))
    ports_a = ([f"sa_dq[{i}]" for i in range(71, 35, -1)] + sram_ports("sa", 1, 0)
               + [f"sa_dq[{i}]" for i in range(35, -1, -1)])
    ports_a = add_return_clock(pins, "sa_", run_a, ports_a)
    if len(run_a) != len(ports_a):
        fail(f"SRAM A run has {len(run_a)} pins, {len(ports_a)} needed")
    for port, pin in zip(ports_a, run_a):
        place(port, pin, "LVCMOS25", "SRAM A")

    # oscillator on a bank 3 PCLK input that is wired to the LRC PLL
    bank3 = clockwise(in_bank(3))
    osc = by_function("PCLKT3_1")
    place("osc_25m", osc, "LVCMOS25", "Clock")

    # SRAM B clockwise from the start of bank 1
    b_bank3 = [n for n in bank3 if n != osc]
    ports_b = ([f"sb_dq[{i}]" for i in range(36)] + sram_ports("sb", 0, 1)
               + [f"sb_dq[{i}]" for i in range(36, 72)])
    run_b = clockwise(in_bank(1)) + clockwise(in_bank(2)) + b_bank3
    ports_b = add_return_clock(pins, "sb_", run_b, ports_b)
    run_b = run_b[:len(ports_b)]
    for port, pin in zip(ports_b, run_b):
        place(port, pin, "LVCMOS25", "SRAM B")

    # ADC control, trigger pair and Ethernet after SRAM B in bank 3
    used = {v["pin"] for v in plan.values()}
    free3 = [n for n in bank3 if n not in used]
    adc_control = ["adc_sclk", "adc_csb", "adc_sdio", "adc_sync"]
    for port, pin in zip(adc_control, free3[:4]):
        place(port, pin, "LVCMOS25", "ADC control")
    free3 = free3[4:]
    trigger = next(n for n in free3 if pins[n]["pio"] in "AC" and partner(n) in free3)
    place("adc_trig", trigger, "LVDS", "Trigger")
    free3 = [n for n in free3 if n not in (trigger, partner(trigger))]
    ethernet = (["rgmii_txc", "rgmii_tx_ctl"] + bus("rgmii_txd", 4)
                + ["mdc", "mdio", "phy_rst_n"])
    for port, pin in zip(ethernet, free3[:9]):
        place(port, pin, "LVCMOS25", "Ethernet")

    # SPI slave and status in bank 4
    bank4 = sorted(in_bank(4), key=lambda n: (pins[n]["col"], pins[n]["pio"]))
    host = ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "spi_irq"] + bus("status", 3)
    for port, pin in zip(host, bank4):
        place(port, pin, "LVCMOS33", "Host")

    # configuration flash on its dedicated pins
    place("flash_cs_n", by_function("SN/CSN"), "LVCMOS33", "Flash")
    place("flash_mosi", by_function("D0/MOSI/IO0"), "LVCMOS33", "Flash")
    place("flash_miso", by_function("D1/MISO/IO1"), "LVCMOS33", "Flash")

    if plant:
        break_plan(plan, pins, plant, partner)
    return plan


def break_plan(plan, pins, plant, partner):
    used = {v["pin"] for v in plan.values()}

    def free_in(bank):
        return sorted(n for n in pins if pins[n]["bank"] == bank and n not in used)

    if plant == "dco-not-eclk":
        plan["adc_dco"]["pin"], plan["adc_d[0]"]["pin"] = plan["adc_d[0]"]["pin"], plan["adc_dco"]["pin"]
    elif plant == "osc-bank4":
        plan["osc_25m"]["pin"] = free_in(4)[0]
    elif plant == "vccio":
        plan["status[2]"]["io_type"] = "LVCMOS25"
    elif plant == "sram-a-bank":
        plan["sa_adv"]["pin"] = free_in(3)[0]
    elif plant == "lvds-complement":
        plan["adc_trig"]["pin"] = partner(plan["adc_trig"]["pin"])
    elif plant == "sram-b-gap":
        plan["sb_dq[60]"]["pin"] = free_in(3)[-1]
    elif plant == "double-use":
        plan["status[0]"]["pin"] = plan["spi_irq"]["pin"]
    elif plant == "return-not-pclk":
        plan["sa_clk_ret"]["pin"], plan["sa_clk[1]"]["pin"] = plan["sa_clk[1]"]["pin"], plan["sa_clk_ret"]["pin"]
    elif plant == "return-other-bank":
        plan["sa_clk_ret"]["pin"], plan["sb_clk_ret"]["pin"] = plan["sb_clk_ret"]["pin"], plan["sa_clk_ret"]["pin"]
    elif plant == "trigger-bank":
        plan["adc_trig"]["pin"] = next(n for n in free_in(4) if pins[n]["pio"] == "A" and partner(n) not in used)


# rules

def check(plan, pins, max_row, max_col, eclk_sources, pll_pads):
    errors = []

    def rule(ok, message):
        if not ok:
            errors.append(message)

    def pin_of(port):
        return pins[plan[port]["pin"]]

    def ports_like(prefix):
        return [p for p in plan if p.startswith(prefix)]

    def complement(name):
        p = pins[name]
        other = {"A": "B", "C": "D"}.get(p["pio"])
        for n, q in pins.items():
            if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], other):
                return n
        return None

    # every pin in the package and used once
    occupied = {}
    for port, entry in plan.items():
        pin = entry["pin"]
        rule(pin in pins, f"{port}: pin {pin} is not in {PACKAGE}")
        rule(pin not in occupied, f"{port}: pin {pin} already holds {occupied.get(pin)}")
        occupied[pin] = port
    for port, entry in plan.items():
        if entry["io_type"] == "LVDS":
            pin = entry["pin"]
            rule(pins[pin]["pio"] in "AC", f"{port}: LVDS on {pin}, which is not the true side of a pair")
            other = complement(pin)
            rule(other is not None, f"{port}: pin {pin} has no complement")
            if other:
                rule(other not in occupied, f"{port}: complement {other} holds {occupied.get(other)}")
                occupied.setdefault(other, port + " (N)")
    if errors:
        return errors, occupied

    # port and pin counts
    expected = (2 * 99 + 7 + 4 + 9 + 5 + 1 + 3 + 3)
    rule(len(plan) == expected, f"{len(plan)} ports placed, {expected} expected")
    rule(len(occupied) == PINS_USED, f"{len(occupied)} package pins used, {PINS_USED} expected")
    size = {}
    for p in pins.values():
        size[p["bank"]] = size.get(p["bank"], 0) + 1
    for bank, spare in BANK_SPARE.items():
        used = sum(1 for n in occupied if pins[n]["bank"] == bank)
        rule(used == size.get(bank, 0) - spare,
             f"bank {bank}: {used} of {size.get(bank, 0)} pins used, {size.get(bank, 0) - spare} expected")

    # bank voltages
    for port, entry in plan.items():
        bank = pins[entry["pin"]]["bank"]
        volts = IO_VCCIO.get(entry["io_type"])
        rule(volts is not None, f"{port}: unknown IO type {entry['io_type']}")
        rule(BANK_VCCIO.get(bank) == volts,
             f"{port}: {entry['io_type']} in bank {bank}, whose VCCIO is {BANK_VCCIO.get(bank)} V")

    # ADC LVDS in bank 6, bit clock on an edge clock input, trigger pair in bank 3
    rule(plan["adc_trig"]["io_type"] == "LVDS", "adc_trig: IO type must be LVDS")
    rule(pin_of("adc_trig")["bank"] == 3, f"adc_trig: must be in bank 3, not bank {pin_of('adc_trig')['bank']}")
    adc = ["adc_dco", "adc_fco"] + bus("adc_d", 4)
    for port in adc:
        rule(plan[port]["io_type"] == "LVDS", f"{port}: IO type must be LVDS")
        rule(pin_of(port)["bank"] == 6 and pin_of(port)["side"] == "left", f"{port}: must be in bank 6 on the left side")
    dco = pin_of("adc_dco")
    function = dco["function"]
    source = "G_J" + function.replace("_", "") if function.startswith("PCLKT") else None
    rule(source in eclk_sources,
         f"adc_dco: pin {dco['name']} ({function or 'no clock function'}) cannot drive the left edge clock")

    # oscillator
    osc = pin_of("osc_25m")
    rule(osc["bank"] == 3, "osc_25m: must be in bank 3")
    rule(osc["function"].startswith("PCLKT"), f"osc_25m: pin {osc['name']} is not a PCLK input")
    rule(any((osc["row"], osc["col"], osc["pio"]) == pad[:3] for pad in pll_pads),
         f"osc_25m: pin {osc['name']} is not wired to a PLL reference input")

    # SRAM banks in their corners
    for prefix, quota, sides in (("sa_", {0: 32, 7: 32, 6: 35}, {"top", "left"}),
                                 ("sb_", {1: 40, 2: 32, 3: 27}, {"top", "right"})):
        ports = ports_like(prefix)
        rule(len(ports) == 99, f"{prefix}*: {len(ports)} ports, 99 expected")
        count = {}
        for port in ports:
            p = pin_of(port)
            count[p["bank"]] = count.get(p["bank"], 0) + 1
            rule(p["side"] in sides, f"{port}: on the {p['side']} side")
            rule(plan[port]["io_type"] == "LVCMOS25", f"{port}: must be LVCMOS25")
        rule(count == quota, f"{prefix}*: pins per bank {count}, expected {quota}")

    # returned clocks on PCLK inputs of their own banks
    for prefix, banks in SRAM_BANKS.items():
        port = prefix + "clk_ret"
        p = pin_of(port)
        rule(p["function"].startswith("PCLKT"), f"{port}: pin {p['name']} ({p['function'] or 'no clock function'}) is not a PCLK input")
        rule(p["bank"] in banks, f"{port}: bank {p['bank']} is not one of the banks {banks} of its SRAM bus")
        rule(plan[port]["io_type"] == "LVCMOS25", f"{port}: must be LVCMOS25")

    # SRAM runs contiguous along the edge, broken only by the named clock groups
    ring = sorted(pins, key=lambda n: perimeter_key(pins[n], max_row, max_col))

    def guarded(name, allowed):
        """An unused pin beside an allowed group"""
        i = ring.index(name)
        for neighbour in (ring[i - 1], ring[(i + 1) % len(ring)]):
            holder = occupied.get(neighbour)
            if holder and plan[holder.split(" ")[0]]["group"] in allowed:
                return True
        return False

    for prefix, allowed in (("sa_", {"ADC LVDS"}), ("sb_", {"Clock"})):
        mine = {plan[p]["pin"] for p in ports_like(prefix)}
        index = [i for i, n in enumerate(ring) if n in mine]
        gaps = [(index[(k + 1) % len(index)] - index[k]) % len(ring) for k in range(len(index))]
        start = index[(gaps.index(max(gaps)) + 1) % len(index)]
        span = []
        i = start
        while len(mine - set(span)) > 0:
            span.append(ring[i])
            i = (i + 1) % len(ring)
        breaks = []
        for n in span:
            if n in mine:
                continue
            holder = occupied.get(n)
            group = plan[holder.split(" ")[0]]["group"] if holder else None
            if holder is None and guarded(n, allowed):
                continue
            if group not in allowed:
                breaks.append(f"{n} by {holder or 'an unused pin'}")
        rule(not breaks, f"{prefix}*: run broken at {len(breaks)} pins, first at {breaks[0] if breaks else ''}")

    # other interfaces
    for port in ["rgmii_txc", "rgmii_tx_ctl", "mdc", "mdio", "phy_rst_n"] + bus("rgmii_txd", 4):
        rule(pin_of(port)["bank"] == 3 and plan[port]["io_type"] == "LVCMOS25", f"{port}: must be bank 3 LVCMOS25")
    for port in ("adc_sclk", "adc_csb", "adc_sdio", "adc_sync"):
        rule(pin_of(port)["bank"] in (3, 4), f"{port}: must be in bank 3 or 4")
    for port in ["spi_sck", "spi_cs_n", "spi_mosi", "spi_miso", "spi_irq"] + bus("status", 3):
        rule(pin_of(port)["bank"] == 4 and plan[port]["io_type"] == "LVCMOS33", f"{port}: must be bank 4 LVCMOS33")
    for port, function in (("flash_cs_n", "SN/CSN"), ("flash_mosi", "D0/MOSI/IO0"), ("flash_miso", "D1/MISO/IO1")):
        rule(pin_of(port)["function"] == function, f"{port}: must be on the {function} configuration pin")
        rule(pin_of(port)["bank"] == 8, f"{port}: must be in bank 8")
    return errors, occupied


# outputs

ORDER = ["Clock", "ADC LVDS", "Trigger", "ADC control", "SRAM A", "SRAM B", "Ethernet", "Host", "Flash"]


def port_sort_key(port):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_lpf(path, plan):
    # Write no BLOCK lines, because nextpnr ignores them. Paths between clocks are
    # bounded by flow/cdc_routed.py and hold is checked by flow/hold_check.py.
    lines = ["# Generated by scripts/pinplan.py from the Trellis I/O database, do not edit",
             "SYSCONFIG CONFIG_IOVOLTAGE=3.3;", ""]
    for group in ORDER:
        lines.append(f"# {group}")
        if group == "Clock":
            lines.append('FREQUENCY PORT "osc_25m" 25.0 MHz;')
        if group == "ADC LVDS":
            lines.append('FREQUENCY PORT "adc_dco" 150.0 MHz;')
        if group == "SRAM A":
            lines.append('FREQUENCY PORT "sa_clk_ret" 160.0 MHz;')
        if group == "SRAM B":
            lines.append('FREQUENCY PORT "sb_clk_ret" 160.0 MHz;')
        for port in sorted((p for p in plan if plan[p]["group"] == group), key=port_sort_key):
            entry = plan[port]
            lines.append(f'LOCATE COMP "{port}" SITE "{entry["pin"]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={entry["io_type"]};')
        lines.append("")
    with open(path, "w") as f:
        f.write("\n".join(lines))


def table(header, rows):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule_line = " ".join("=" * w for w in widths)
    out = [rule_line, " ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule_line]
    for r in rows:
        out.append(" ".join(str(c).ljust(w) for c, w in zip(r, widths)).rstrip())
    out.append(rule_line)
    return out


def render_tables(plan, pins, occupied):
    out = []
    banks = sorted({p["bank"] for p in pins.values()})
    rows = []
    for bank in banks:
        members = [n for n in pins if pins[n]["bank"] == bank]
        used = sum(1 for n in members if n in occupied)
        groups = sorted({plan[occupied[n].split(" ")[0]]["group"] for n in members if n in occupied},
                        key=ORDER.index)
        rows.append((bank, f"{BANK_VCCIO[bank]:.1f}", len(members), used, ", ".join(groups)))
    total = sum(r[3] for r in rows)
    out += ["Bank summary", "~~~~~~~~~~~~", ""]
    out += table(("Bank", "VCCIO (V)", "Pins", "Used", "Interfaces"), rows)
    out += ["", f"The plan uses {total} of the {len(pins)} package pins, plus the dedicated CCLK pin.", ""]
    out += ["Pin table", "~~~~~~~~~", ""]
    rows = []
    for group in ORDER:
        for port in sorted((p for p in plan if plan[p]["group"] == group), key=port_sort_key):
            p = pins[plan[port]["pin"]]
            site = f"R{p['row']}C{p['col']}{p['pio']}"
            rows.append((port, p["name"], p["bank"], p["side"], site, plan[port]["io_type"],
                         p["function"] or ""))
    out += table(("Port", "Pin", "Bank", "Side", "Site", "IO type", "Function"), rows)
    return out


BEGIN = ".. pinplan: begin generated tables"
END = ".. pinplan: end generated tables"


def write_rst(path, tables):
    if os.path.isfile(path):
        with open(path) as f:
            text = f.read()
    else:
        text = f"Pin and bank plan\n=================\n\n{BEGIN}\n{END}\n"
    if BEGIN not in text or END not in text:
        fail(f"{path}: generated table markers are missing")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(path, "w") as f:
        f.write(head + BEGIN + "\n\n" + "\n".join(tables) + "\n\n" + END + tail)


def write_top(path, plan):
    """Every port with a trivial use, for a placement check with nextpnr"""
    inouts = [p for p in plan if p.startswith(("sa_dq", "sb_dq")) or p == "mdio"]
    inputs = ["osc_25m", "adc_dco", "adc_fco", "adc_trig", "adc_sdio", "spi_sck", "spi_cs_n",
              "spi_mosi", "flash_miso", "sa_clk_ret", "sb_clk_ret"] + bus("adc_d", 4)
    outputs = [p for p in plan if p not in inouts and p not in inputs]

    def decl(names):
        return sorted({port_sort_key(n)[0]: max(port_sort_key(m)[1] for m in names
                                               if port_sort_key(m)[0] == port_sort_key(n)[0])
                       for n in names}.items())

    lines = ["// Pin plan placement check", "", "module pins_top ("]
    ports = []
    for kind, names in (("input  wire", inputs), ("output wire", outputs), ("inout  wire", inouts)):
        for base, top in decl(names):
            width = f"[{top}:0] " if top >= 0 else ""
            ports.append(f"  {kind} {width}{base}")
    lines.append(",\n".join(ports))
    lines += [");", "", "  reg [31:0] state = 0;", "  reg edge_bit = 0;", "  wire eclk, sclk;",
              "  wire mix = ^{" + ", ".join(sorted({port_sort_key(n)[0] for n in inputs + inouts
                                                   if not n.endswith("_clk_ret") and n != "adc_trig"})) + "};", "",
              "  // read data on each returned clock",
              "  reg [71:0] read_a = 0, read_b = 0;",
              "  always @(posedge sa_clk_ret) read_a <= sa_dq;",
              "  always @(posedge sb_clk_ret) read_b <= sb_dq;", "",
              "  // bit clock through the left edge clock and divider",
              "  ECLKSYNCB eclk_sync (.ECLKI(adc_dco), .STOP(1'b0), .ECLKO(eclk));",
              "  CLKDIVF #(.DIV(\"2.0\")) eclk_div (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(sclk));",
              "  always @(posedge sclk) edge_bit <= ~edge_bit;", "",
              "  // trigger through a second edge clock on the right side, bridged from the bit clock",
              "  wire bridged, eclk_right;",
              "  wire [3:0] trigger_bits;",
              "  reg trigger_seen = 0;",
              "  ECLKBRIDGECS trigger_bridge (.CLK0(adc_dco), .CLK1(adc_dco), .SEL(1'b0), .ECSOUT(bridged));",
              "  ECLKSYNCB eclk_sync_right (.ECLKI(bridged), .STOP(1'b0), .ECLKO(eclk_right));",
              "  IDDRX2F trigger_iddr (.D(adc_trig), .ECLK(eclk_right), .SCLK(sclk), .RST(1'b0), .ALIGNWD(1'b0),",
              "                        .Q0(trigger_bits[0]), .Q1(trigger_bits[1]), .Q2(trigger_bits[2]), .Q3(trigger_bits[3]));",
              "  always @(posedge sclk) trigger_seen <= ^trigger_bits;", "",
              "  // both PLLs from the oscillator, with the parameter sets of the clocking plan",
              "  wire clk_100, clk_160, clk_125, clk_125_90, lock_a, lock_b;",
              "  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH(\"CLKOP\"),",
              "            .CLKOP_ENABLE(\"ENABLED\"), .CLKOP_DIV(8), .CLKOP_CPHASE(7), .CLKOP_FPHASE(0),",
              "            .CLKOS_ENABLE(\"ENABLED\"), .CLKOS_DIV(5), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0))",
              "    pll_a (.CLKI(osc_25m), .CLKFB(clk_100), .CLKOP(clk_100), .CLKOS(clk_160), .LOCK(lock_a),",
              "           .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),",
              "           .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));",
              "  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH(\"CLKOP\"),",
              "            .CLKOP_ENABLE(\"ENABLED\"), .CLKOP_DIV(5), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),",
              "            .CLKOS_ENABLE(\"ENABLED\"), .CLKOS_DIV(5), .CLKOS_CPHASE(5), .CLKOS_FPHASE(2))",
              "    pll_b (.CLKI(osc_25m), .CLKFB(clk_125), .CLKOP(clk_125), .CLKOS(clk_125_90), .LOCK(lock_b),",
              "           .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),",
              "           .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0));",
              "  reg [3:0] tick = 0;",
              "  always @(posedge clk_160) tick[0] <= ~tick[0];",
              "  always @(posedge clk_125) tick[1] <= ~tick[1];",
              "  always @(posedge clk_125_90) tick[2] <= ~tick[2];",
              "  wire pll_clk = clk_100;",
              "  wire pll_lock = lock_a ^ lock_b ^ ^tick ^ ^read_a ^ ^read_b ^ trigger_seen;", "",
              "  always @(posedge pll_clk) state <= {state[30:0], state[31] ^ mix ^ edge_bit ^ pll_lock};", ""]
    for base, top in decl(outputs):
        lines.append(f"  assign {base} = {{{top + 1 if top >= 0 else 1}{{state[{sum(map(ord, base)) % 31}]}}}};")
    for base, top in decl(inouts):
        lines.append(f"  assign {base} = state[0] ? {{{top + 1 if top >= 0 else 1}{{state[1]}}}} : 'bz;")
    lines += ["", "endmodule", ""]
    with open(path, "w") as f:
        f.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Generate and check the pin and bank plan")
    parser.add_argument("--db", default=os.environ.get("TRELLIS_DB", DEFAULT_DB))
    parser.add_argument("--lpf", help="LPF to write")
    parser.add_argument("--rst", help="document whose generated tables are replaced")
    parser.add_argument("--top", help="placement check top to write")
    parser.add_argument("--plant", choices=PLANTS, default=os.environ.get("PINPLAN_PLANT") or None,
                        help="break one rule on purpose")
    args = parser.parse_args()

    try:
        print(f"pinplan: reading {args.db}/{DEVICE} ({PACKAGE})")
        pins, max_row, max_col = load_pins(args.db)
        eclk = left_eclk_sources(args.db)
        pll_pads = pll_pad_inputs(args.db)
        print(f"pinplan: {len(pins)} pins, {len(eclk)} left edge clock sources, {len(pll_pads)} PLL pads")
        if args.plant:
            print(f"pinplan: planting fault '{args.plant}'")
        plan = make_plan(pins, max_row, max_col, args.plant)
        errors, occupied = check(plan, pins, max_row, max_col, eclk, pll_pads)
    except PlanError as error:
        print(f"pinplan: ERROR {error}")
        return 2
    for error in errors:
        print(f"pinplan: RULE {error}")
    if errors:
        print(f"pinplan: {len(errors)} rule violations")
        return 1
    print(f"pinplan: {len(plan)} ports on {len(occupied)} pins, every rule holds")
    if args.lpf:
        write_lpf(args.lpf, plan)
        print(f"pinplan: wrote {args.lpf}")
    if args.rst:
        write_rst(args.rst, render_tables(plan, pins, occupied))
        print(f"pinplan: wrote {args.rst}")
    if args.top:
        write_top(args.top, plan)
        print(f"pinplan: wrote {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
