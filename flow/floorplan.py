# Floorplan and motion unit placement, run by nextpnr before packing, before
# placement and again on the routed design

import json
import os
import re

# The grid is 126 columns by 95 rows, row 0 at the top edge. The reserved
# block lies at the bottom center, between the H and V engines, and holds
# the motion-compensation unit.
RESERVED = (55, 83, 71, 94)
if os.environ.get("FLOORPLAN_RESERVED"):
    RESERVED = tuple(int(v) for v in os.environ["FLOORPLAN_RESERVED"].split(","))

# logic sites that the reserved block keeps free, and those that hold a
# placeholder (a distributed-RAM write port needs the slice's LUTs, so
# holding the LUTs keeps it free too)
KEPT_FREE = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")
HELD = ("TRELLIS_COMB", "TRELLIS_FF")
PLACEHOLDER = "$floorplan_reserved_"

# the unit, its queue RAM and the RAM's site
UNIT = "u_motion"
UNIT_SOURCE = "rtl/mc/"
QUEUE_SITE = os.environ.get("FLOORPLAN_QUEUE_SITE", "X62/Y82/EBR2")
MODE = os.environ.get("FLOORPLAN_MODE", "reserve")
PLAN = os.environ.get("FLOORPLAN_PLAN", "")

# multiplier and block RAM sites, planned on a first placement of the same
# seed ("plan") and bound before the second ("place")
HARD = os.environ.get("FLOORPLAN_HARD", "")
HARD_PLAN = os.environ.get("FLOORPLAN_HARD_PLAN", "")
HARD_TYPES = ("MULT18X18D", "DP16KD")

TILE_PARAMS = ("SRMODE", "CLKMUX", "LSRMUX", "GSR")
SLICE_PARAMS = ("CEMUX",)
FF_PARAMS = ("SRMODE", "REGSET", "CLKMUX", "LSRMUX", "CEMUX", "GSR")
SLICE_LETTERS = "ABCD"


def items(sequence):
    found = []
    iterator = iter(sequence)
    while True:
        try:
            found.append(next(iterator))
        except StopIteration:
            return found


def reserved(x, y):
    return RESERVED[0] <= x <= RESERVED[2] and RESERVED[1] <= y <= RESERVED[3]


def fail(message):
    raise SystemExit(f"floorplan: {message}")


def block_bels(ctx):
    found = []
    for bel in items(ctx.getBels()):
        kind = ctx.getBelType(bel)
        loc = ctx.getBelLocation(bel)
        if kind in HELD and reserved(loc.x, loc.y):
            found.append((loc.x, loc.y, loc.z, str(bel), kind))
    return sorted(found)


def net_of(cell, port):
    if port in cell.ports and cell.ports[port].net is not None:
        return cell.ports[port].net
    return None


def net_name(cell, port):
    net = net_of(cell, port)
    return net.name if net is not None else None


def param(cell, name):
    return str(cell.params[name]).strip() if name in cell.params else None


def attr(cell, name):
    return str(cell.attrs[name]) if name in cell.attrs else ""


def tile_key(ff):
    return (net_name(ff, "CLK"), net_name(ff, "LSR")) + tuple(param(ff, name) for name in TILE_PARAMS)


def slice_key(ff):
    return tile_key(ff) + (net_name(ff, "CE"),) + tuple(param(ff, name) for name in SLICE_PARAMS)


# Unit membership on the packed netlist
#
# Flattening and LUT mapping name most cells after a net, often one of
# another unit, so a name does not tell where a cell came from. A flip-flop
# keeps the source line of its register, and an instantiated primitive its
# hierarchical name, so those seed the unit. A LUT or a carry chain then
# belongs to the unit when every cell that it feeds belongs to it. A cell
# that the packer has joined to a unit cell (a LUT and the flip-flop that it
# feeds directly) has to sit in the same slice, so it joins the unit too.
def unit_members(ctx):
    cells = {kv.first: kv.second for kv in items(ctx.cells)}
    unit = set()
    for name, cell in cells.items():
        hierarchy = attr(cell, "hdlname").split(" ")[0]
        source = attr(cell, "src")
        if name.startswith(PLACEHOLDER):
            continue
        if hierarchy == UNIT:
            unit.add(name)
        elif cell.type == "TRELLIS_FF" and source.startswith(UNIT_SOURCE):
            unit.add(name)
        elif cell.type == "DP16KD" and name.startswith(UNIT + "."):
            unit.add(name)

    # carry chains move as one
    chains = carry_chains(cells)
    chain_of = {}
    for index, chain in enumerate(chains):
        for cell in chain:
            chain_of[cell.name] = index

    def group(name):
        if name in chain_of:
            return [cell.name for cell in chains[chain_of[name]]]
        return [name]

    def outputs(names):
        loads = set()
        for name in names:
            for port in items(cells[name].ports):
                net = port.second.net
                if net is None or net.driver.cell is None or net.driver.cell.name != name:
                    continue
                for user in items(net.users):
                    if not user.cell.name.startswith(PLACEHOLDER):
                        loads.add(user.cell.name)
        return loads - set(names)

    def drivers(names):
        found = set()
        for name in names:
            for port in items(cells[name].ports):
                net = port.second.net
                if net is None or net.driver.cell is None or net.driver.cell.name == name:
                    continue
                if net.driver.cell.type == "TRELLIS_COMB":
                    found.add(net.driver.cell.name)
        return found

    # grow the unit backwards through the logic that only it uses
    work = sorted(drivers(unit))
    seen = set()
    while work:
        name = work.pop()
        if name in unit or name in seen:
            continue
        members = group(name)
        loads = outputs(members)
        if loads and loads <= unit:
            unit.update(members)
            seen.difference_update(drivers(members))
            work.extend(sorted(drivers(members) - unit))
        else:
            seen.add(name)

    # whole chains, and the LUT and flip-flop pairs of the packer
    joined = []
    changed = True
    while changed:
        changed = False
        for name in sorted(unit):
            for other in group(name):
                if other not in unit:
                    unit.add(other)
                    joined.append(other)
                    changed = True
        for name, cell in cells.items():
            if cell.type != "TRELLIS_FF" or param(cell, "SD") != "1":
                continue
            driver = net_of(cell, "DI").driver.cell if net_of(cell, "DI") is not None else None
            if driver is None:
                continue
            if (name in unit) != (driver.name in unit):
                for other in [name] + group(driver.name):
                    if other not in unit:
                        unit.add(other)
                        joined.append(other)
                changed = True
    return cells, unit, joined, chains


def stable_names(chains):
    """Names of the packer's own carry cells by their offset from a named cell of the chain"""
    # The packer numbers the carry cells it adds in an order that the
    # placeholders change, so a plan names them by their chain instead.
    names = {}
    for chain in chains:
        anchor = next((index for index, cell in enumerate(chain) if not cell.name.startswith("$nextpnr_")), None)
        for index, cell in enumerate(chain):
            if cell.name.startswith("$nextpnr_") and anchor is not None:
                names[cell.name] = f"{chain[anchor].name}@{index - anchor}"
    return names


def carry_chains(cells):
    chains = []
    for name, cell in sorted(cells.items()):
        if cell.type != "TRELLIS_COMB" or param(cell, "MODE") != "CCU2":
            continue
        carry_in = net_of(cell, "FCI")
        if carry_in is not None and carry_in.driver.cell is not None and carry_in.driver.cell.type == "TRELLIS_COMB":
            continue
        chain = [cell]
        while True:
            carry_out = net_of(chain[-1], "FCO")
            following = [user.cell for user in items(carry_out.users) if user.port == "FCI"] if carry_out else []
            if not following:
                break
            chain.append(following[0])
        chains.append(chain)
    return chains


# Weight each unit net by the logic depth of the longest register-to-register
# path through it, so that the anneal keeps the deep paths short. Routing
# inside the block, not logic, set the unit's critical paths when every net
# counted alike. A carry step counts a tenth of a LUT.
def criticality(cells, unit, nets, drivers):
    import sys

    def step(port):
        return 0.1 if port == "FCI" else 1.0

    inputs = {}
    outputs = {}
    for name in unit:
        for port in items(cells[name].ports):
            net = port.second.net
            if net is None or net.driver.cell is None:
                continue
            if net.driver.cell.name == name:
                outputs.setdefault(name, []).extend(
                    (user.cell.name, user.port) for user in items(net.users) if user.cell is not None)
            else:
                inputs.setdefault(name, []).append((net.driver.cell.name, port.first))

    def combinational(name):
        return name in unit and cells[name].type == "TRELLIS_COMB"

    arrival, depth = {}, {}
    sys.setrecursionlimit(max(10000, sys.getrecursionlimit()))

    def arrive(name):
        if name not in arrival:
            arrival[name] = 0.0
            best = 0.0
            for driver, port in inputs.get(name, ()):
                best = max(best, step(port) + (arrive(driver) if combinational(driver) else 0.0))
            arrival[name] = best
        return arrival[name]

    def remain(name):
        if name not in depth:
            depth[name] = 0.0
            best = 0.0
            for user, port in outputs.get(name, ()):
                best = max(best, step(port) + (remain(user) if combinational(user) else 0.0))
            depth[name] = best
        return depth[name]

    # the deepest path through a net: into its driver, then out to a user
    through = {}
    for net, ends in nets.items():
        driver = drivers[net]
        start = arrive(driver) if driver is not None and combinational(driver) else 0.0
        longest = 0.0
        for user, port in outputs.get(driver, ()):
            if user in ends and user != driver:
                longest = max(longest, step(port) + (remain(user) if combinational(user) else 0.0))
        through[net] = start + longest
    deepest = max(through.values() or [1.0]) or 1.0
    scale = float(os.environ.get("FLOORPLAN_CRITICAL_WEIGHT", "16"))
    weight = {net: 1.0 + scale * (value / deepest) ** 6 for net, value in through.items()}
    heavy = sum(1 for value in weight.values() if value > 1.0 + scale / 2)
    print(f"floorplan: deepest unit path {deepest:.1f} LUT levels, {heavy} nets weighted above {1 + scale / 2:.0f}")
    return weight


# Improve the plan by annealing on the wire length of the unit's own nets.
# Whole slices move between tiles of the same controls, loose LUTs between
# LUT sites that no packed pair holds, and carry chains stay where they are.
def anneal(cells, unit, tiles, loose_pos, chain_names, fixed, users):
    import math
    import random

    rng = random.Random(int(os.environ.get("FLOORPLAN_ANNEAL_SEED", "1")))
    position = {}
    slice_of = {}
    for (x, y), tile in tiles.items():
        for index, record in enumerate(tile["slices"]):
            if record is None:
                continue
            for name in record["comb"] + record["ff"]:
                if name:
                    position[name] = (x, y)
                    slice_of[name] = (x, y, index)
    for name, (x, y, index, half) in loose_pos.items():
        position[name] = (x, y)
    position.update(fixed)

    # nets of the unit, with no more than 64 users, and the nets of each cell
    nets = {}
    drivers = {}
    cell_nets = {}
    for name in unit:
        for port in items(cells[name].ports):
            net = port.second.net
            if net is None or len(users(net)) > 64 or net.name in nets:
                continue
            ends = set(users(net))
            if net.driver.cell is not None:
                ends.add(net.driver.cell.name)
            ends = sorted(end for end in ends if end in position)
            if len(ends) < 2:
                continue
            nets[net.name] = ends
            drivers[net.name] = net.driver.cell.name if net.driver.cell is not None else None
            for end in ends:
                cell_nets.setdefault(end, []).append(net.name)

    weight = criticality(cells, unit, nets, drivers)

    def length(net):
        xs = [position[end][0] for end in nets[net]]
        ys = [position[end][1] for end in nets[net]]
        return weight[net] * (max(xs) - min(xs) + max(ys) - min(ys))

    # movable slices and loose LUT sites
    movable = [(x, y, index) for (x, y), tile in tiles.items() for index, record in enumerate(tile["slices"])
               if record is None or not any(name in chain_names for name in record["comb"] if name)]
    by_key = {}
    for spot in movable:
        by_key.setdefault(tiles[spot[:2]]["key"], []).append(spot)
    lut_sites = [(x, y, index, half) for x, y, index in movable for half in (0, 1)]
    at_site = {site: name for name, site in loose_pos.items()}
    loose = sorted(loose_pos)

    def touched(names):
        found = set()
        for name in names:
            found.update(cell_nets.get(name, ()))
        return found

    def slice_cells(spot):
        record = tiles[spot[:2]]["slices"][spot[2]]
        names = [n for n in (record["comb"] + record["ff"] if record else []) if n]
        names += [at_site[(spot[0], spot[1], spot[2], half)] for half in (0, 1)
                  if (spot[0], spot[1], spot[2], half) in at_site]
        return names

    def swap_slices(a, b):
        ta, tb = tiles[a[:2]], tiles[b[:2]]
        ta["slices"][a[2]], tb["slices"][b[2]] = tb["slices"][b[2]], ta["slices"][a[2]]
        moved = {}
        for half in (0, 1):
            na, nb = at_site.pop(a + (half,), None), at_site.pop(b + (half,), None)
            if na:
                moved[na] = b + (half,)
            if nb:
                moved[nb] = a + (half,)
        for name, site in moved.items():
            at_site[site] = name
            loose_pos[name] = site
        for spot in (a, b):
            for name in slice_cells(spot):
                position[name] = spot[:2]

    def move_lut(name, site):
        old = loose_pos[name]
        other = at_site.get(site)
        del at_site[old]
        if other:
            at_site[old] = other
            loose_pos[other] = old
            position[other] = old[:2]
        at_site[site] = name
        loose_pos[name] = site
        position[name] = site[:2]

    start = sum(length(net) for net in nets)
    total = start
    span = max(RESERVED[2] - RESERVED[0], RESERVED[3] - RESERVED[1])
    temperature = 2.0
    moves = int(os.environ.get("FLOORPLAN_ANNEAL_MOVES", "1000000"))
    accepted = 0
    for step in range(moves):
        fraction = step / moves
        temperature = 2.0 * (1 - fraction) + 0.01
        reach = max(1, int(span * (1 - fraction)))
        if loose and rng.random() < 0.5:
            name = rng.choice(loose)
            site = rng.choice(lut_sites)
            if site == loose_pos[name] or abs(site[0] - loose_pos[name][0]) + abs(site[1] - loose_pos[name][1]) > reach:
                continue
            record = tiles[site[:2]]["slices"][site[2]]
            if record is not None and record["comb"][site[3]]:
                continue
            other = at_site.get(site)
            affected = touched([name] + ([other] if other else []))
            before = sum(length(net) for net in affected)
            old = loose_pos[name]
            move_lut(name, site)
            delta = sum(length(net) for net in affected) - before
            if delta > 0 and rng.random() >= math.exp(-delta / temperature):
                move_lut(name, old)
                continue
        else:
            a = rng.choice(movable)
            group = by_key[tiles[a[:2]]["key"]]
            b = rng.choice(group)
            if a == b or abs(a[0] - b[0]) + abs(a[1] - b[1]) > reach:
                continue
            affected = touched(slice_cells(a) + slice_cells(b))
            before = sum(length(net) for net in affected)
            swap_slices(a, b)
            delta = sum(length(net) for net in affected) - before
            if delta > 0 and rng.random() >= math.exp(-delta / temperature):
                swap_slices(a, b)
                continue
        total += delta
        accepted += 1
    print(f"floorplan: annealed {len(nets)} unit nets, weighted wire length {start:.0f} to {total:.0f} tiles, "
          f"{accepted} of {moves} moves taken")


# Plan: the unit's slices in the tiles of the block nearest its RAM
def plan(ctx):
    cells, unit, joined, chains = unit_members(ctx)
    kinds = {}
    for name in unit:
        kinds[cells[name].type] = kinds.get(cells[name].type, 0) + 1
    print(f"floorplan: unit {UNIT} has " + ", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items()))
          + f", {len(joined)} cells joined by packing")
    for kind in kinds:
        if kind not in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            fail(f"unit cell type {kind} has no place in the block")
    if kinds.get("DP16KD", 0) != 1:
        fail(f"unit has {kinds.get('DP16KD', 0)} DP16KD, one expected")

    # the flip-flop that each LUT feeds directly
    paired = {}
    for name in unit:
        cell = cells[name]
        if cell.type == "TRELLIS_FF" and param(cell, "SD") == "1":
            paired[net_of(cell, "DI").driver.cell.name] = cell

    fanout = {}

    def users(net):
        if net.name not in fanout:
            fanout[net.name] = [user.cell.name for user in items(net.users)]
        return fanout[net.name]

    # order cells by their distance in nets from the queue RAM
    queue = next(name for name in unit if cells[name].type == "DP16KD")
    order = {queue: 0}
    frontier = [queue]
    while frontier:
        following = []
        for name in frontier:
            for port in items(cells[name].ports):
                net = port.second.net
                if net is None or len(users(net)) > 64:
                    continue
                ends = list(users(net))
                if net.driver.cell is not None:
                    ends.append(net.driver.cell.name)
                for other in sorted(ends):
                    if other in unit and other not in order:
                        order[other] = len(order)
                        following.append(other)
        frontier = following
    for name in sorted(unit):
        order.setdefault(name, len(order))

    # slices of the carry chains, with the flip-flops they feed
    chain_slices = []
    in_chain = set()
    for chain in chains:
        if chain[0].name not in unit:
            continue
        if len(chain) % 2:
            fail(f"carry chain at {chain[0].name} has an odd length")
        slices = []
        for index in range(0, len(chain), 2):
            combs = [chain[index], chain[index + 1]]
            ffs = [paired.get(comb.name) for comb in combs]
            keys = {slice_key(ff) for ff in ffs if ff is not None}
            if len(keys) > 1:
                fail(f"carry chain at {chain[0].name} has flip-flops of two controls in one slice")
            slices.append({"comb": [c.name for c in combs], "ff": [f.name if f else None for f in ffs],
                           "key": keys.pop() if keys else None})
            in_chain.update(c.name for c in combs)

        # A shared adder can feed the flip-flops of several registers, each
        # with its own reset, so each tile of the chain takes its own.
        tile_keys = []
        for first in range(0, len(slices), 4):
            keys = {key[:len(key) - 1 - len(SLICE_PARAMS)] for key in (s["key"] for s in slices[first:first + 4]) if key}
            if len(keys) > 1:
                fail(f"carry chain at {chain[0].name} has flip-flops of two resets in one tile")
            tile_keys.append(keys.pop() if keys else None)
        chain_slices.append((min(order[c.name] for c in chain), slices, tile_keys))
    chain_slices.sort(key=lambda chain: (-len(chain[1]), chain[0]))

    # slices of the other flip-flops, two of one control each, each with the LUT that feeds it
    groups = {}
    for name in sorted(unit, key=lambda n: order[n]):
        cell = cells[name]
        if cell.type != "TRELLIS_FF":
            continue
        driver = net_of(cell, "DI").driver.cell.name if param(cell, "SD") == "1" else None
        if driver in in_chain:
            continue
        groups.setdefault(slice_key(cell), []).append((driver, name))
    ff_slices = []
    for key, members in groups.items():
        for index in range(0, len(members), 2):
            pair = members[index:index + 2] + [(None, None)] * (2 - len(members[index:index + 2]))
            ff_slices.append({"comb": [pair[0][0], pair[1][0]], "ff": [pair[0][1], pair[1][1]], "key": key,
                              "order": order[members[index][1]]})
    ff_slices.sort(key=lambda s: s["order"])
    placed_combs = in_chain | {c for s in ff_slices for c in s["comb"] if c}
    loose = sorted((n for n in unit if cells[n].type == "TRELLIS_COMB" and n not in placed_combs),
                   key=lambda n: order[n])

    # logic tiles of the block, those in the rows next to the RAM first
    queue_x, queue_y = (int(v) for v in re.match(r"X(\d+)/Y(\d+)/", QUEUE_SITE).groups())
    bels = block_bels(ctx)
    logic = sorted({(x, y) for x, y, _, _, kind in bels if kind == "TRELLIS_COMB"},
                   key=lambda t: (abs(t[1] - queue_y), abs(t[0] - queue_x), t[0]))
    logic_set = set(logic)
    tiles = {}

    def fresh(x, y):
        return (x, y) in logic_set and (x, y) not in tiles

    def open_tile(x, y, key):
        tiles[(x, y)] = {"key": key, "slices": [None] * 4}
        return tiles[(x, y)]

    # Place each carry chain in fresh tiles of one row, from slice A, so
    # that its carry runs through slices A to D and on to the next column.
    for _, slices, tile_keys in chain_slices:
        count = (len(slices) + 3) // 4
        start = next(((x, y) for x, y in logic if all(fresh(x + i, y) for i in range(count))), None)
        if start is None:
            fail(f"no {count} free tiles in a row for a carry chain of {len(slices)} slices")
        for index, record in enumerate(slices):
            x = start[0] + index // 4
            tile = tiles.get((x, start[1])) or open_tile(x, start[1], tile_keys[index // 4])
            tile["slices"][index % 4] = record

    # fill the free slices of tiles of the same reset, then fresh tiles
    for record in ff_slices:
        key = record["key"][:len(record["key"]) - 1 - len(SLICE_PARAMS)]
        spot = None
        for position in logic:
            tile = tiles.get(position)
            if tile is not None and tile["key"] in (key, None) and None in tile["slices"]:
                spot = position
                break
        if spot is None:
            spot = next((position for position in logic if position not in tiles), None)
            if spot is None:
                fail("the block has too few tiles for the unit's flip-flops")
            open_tile(*spot, key)
        tile = tiles[spot]
        tile["key"] = key
        tile["slices"][tile["slices"].index(None)] = record

    # bels of the planned slices
    where = {}
    for (x, y), tile in tiles.items():
        for index, record in enumerate(tile["slices"]):
            if record is None:
                continue
            for half in (0, 1):
                if record["comb"][half]:
                    where[record["comb"][half]] = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.K{half}"
                if record["ff"][half]:
                    where[record["ff"][half]] = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.FF{half}"

    # Put each remaining LUT on the free LUT site nearest the cells it
    # connects to, opening a tile next to the used ones when none is left.
    def neighbours(name):
        found = []
        for port in items(cells[name].ports):
            net = port.second.net
            if net is None or len(users(net)) > 16:
                continue
            ends = list(users(net))
            if net.driver.cell is not None:
                ends.append(net.driver.cell.name)
            found += [where[other] for other in ends if other in where and other != name]
        return found

    taken = set(where.values())
    for name in loose:
        free = [f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.K{half}"
                for (x, y), tile in tiles.items() for index in range(4) for half in (0, 1)]
        free = [bel for bel in free if bel not in taken]
        if not free:
            spot = next((position for position in logic if position not in tiles), None)
            if spot is None:
                fail("the block has too few LUT sites for the unit")
            open_tile(*spot, None)
            free = [f"X{spot[0]}/Y{spot[1]}/SLICE{letter}.K{half}" for letter in SLICE_LETTERS for half in (0, 1)]
        near = [tuple(int(v) for v in re.match(r"X(\d+)/Y(\d+)/", bel).groups()) for bel in neighbours(name)]
        if near:
            cx = sum(p[0] for p in near) / len(near)
            cy = sum(p[1] for p in near) / len(near)
        else:
            cx, cy = queue_x, queue_y + 1
        best = min(free, key=lambda bel: (abs(int(bel.split("/")[0][1:]) - cx) + abs(int(bel.split("/")[1][1:]) - cy), bel))
        where[name] = best
        taken.add(best)

    # anneal, then take the sites of every planned cell again
    site_form = re.compile(r"X(\d+)/Y(\d+)/SLICE([ABCD])\.K([01])")
    loose_pos = {}
    for name in loose:
        x, y, letter, half = site_form.match(where[name]).groups()
        loose_pos[name] = (int(x), int(y), SLICE_LETTERS.index(letter), int(half))
    anneal(cells, unit, tiles, loose_pos, in_chain, {queue: (queue_x, queue_y)}, users)
    where = {}
    for (x, y), tile in tiles.items():
        for index, record in enumerate(tile["slices"]):
            if record is None:
                continue
            for half in (0, 1):
                if record["comb"][half]:
                    where[record["comb"][half]] = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.K{half}"
                if record["ff"][half]:
                    where[record["ff"][half]] = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.FF{half}"
    for name, (x, y, index, half) in loose_pos.items():
        where[name] = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.K{half}"
    taken = set(where.values())
    where[queue] = QUEUE_SITE

    # Give every flip-flop site left in a unit tile a spare flip-flop with
    # the tile's clock and reset, and the slice's clock enable, because a
    # plain placeholder there would break the slice rules and a free site
    # would let other cells in.
    spares = []
    for (x, y), tile in sorted(tiles.items()):
        for index, record in enumerate(tile["slices"]):
            for half in (0, 1):
                bel = f"X{x}/Y{y}/SLICE{SLICE_LETTERS[index]}.FF{half}"
                if bel in taken or tile["key"] is None:
                    continue
                mate = record["ff"][1 - half] if record is not None else None
                reference = cells[mate] if mate else None
                spare = {"bel": bel, "CLK": tile["key"][0], "LSR": tile["key"][1],
                         "params": dict(zip(TILE_PARAMS, tile["key"][2:]))}
                if reference is not None:
                    spare["CE"] = net_name(reference, "CE")
                    spare["params"].update({name: param(reference, name) for name in FF_PARAMS})
                spares.append(spare)
    unit_bels = sorted(where.values())
    if len(set(unit_bels)) != len(unit_bels):
        fail("two unit cells planned on one site")
    stable = stable_names(chains)
    result = {"block": RESERVED, "queue_site": QUEUE_SITE,
              "unit": dict(sorted((stable.get(name, name), bel) for name, bel in where.items())),
              "tiles": sorted(f"X{x}/Y{y}" for x, y in tiles), "spares": spares}
    comb = sum(1 for n in unit if cells[n].type == "TRELLIS_COMB")
    ff = sum(1 for n in unit if cells[n].type == "TRELLIS_FF")
    print(f"floorplan: unit planned in {len(tiles)} of {len(logic)} logic tiles of the block: "
          f"{comb} of {8 * len(tiles)} LUT sites, {ff} of {8 * len(tiles)} flip-flop sites, "
          f"{len(spares)} spare flip-flops, RAM at {QUEUE_SITE}")
    return result, where


def validate(ctx, result, where, spares):
    """Bind the planned cells for a moment and ask nextpnr whether each site is legal"""
    cells = {kv.first: kv.second for kv in items(ctx.cells)}
    bound = []
    for name, bel in where.items():
        ctx.bindBel(bel, cells[name], STRENGTH_WEAK)  # noqa: F821
        bound.append(bel)
    for name, cell in cells.items():
        if spares and name.startswith(PLACEHOLDER) and "BEL" in cell.attrs and cell.bel is None:
            bel = str(cell.attrs["BEL"])
            loc = ctx.getBelLocation(bel)
            if f"X{loc.x}/Y{loc.y}" in result["tiles"]:
                ctx.bindBel(bel, cell, STRENGTH_WEAK)  # noqa: F821
                bound.append(bel)
    illegal = [bel for bel in bound if not ctx.isBelLocationValid(bel, False)]
    for bel in bound:
        ctx.unbindBel(bel)
    if illegal:
        fail(f"{len(illegal)} planned sites break the slice rules, first {illegal[:5]}")
    # nextpnr's site check passes a flip-flop fed through DI from a LUT of
    # another slice, which the router then cannot reach
    apart = unpaired(cells, where)
    if apart:
        fail(f"{len(apart)} flip-flops fed through DI are planned away from the LUT that feeds them, "
             f"first {apart[:3]}")


def paired_bel(bel):
    """The LUT site whose output reaches a flip-flop site through DI"""
    return re.sub(r"\.FF(\d)$", r".K\1", bel)


def unpaired(cells, where):
    """Flip-flops fed through DI whose planned site is not beside their LUT's"""
    apart = []
    for name, bel in sorted(where.items()):
        cell = cells[name]
        if cell.type != "TRELLIS_FF" or param(cell, "SD") != "1":
            continue
        driver = net_of(cell, "DI").driver.cell
        if driver is None or where.get(driver.name) != paired_bel(bel):
            apart.append((name, bel, driver.name if driver is not None else None,
                          where.get(driver.name) if driver is not None else None))
    return apart


def repair_pairs(ctx, cells, where):
    """Feed a flip-flop through M where the plan put it away from its LUT

    Where one LUT or carry output feeds several flip-flops, the packer pairs
    it with the first that it meets in its cell table, whose order changes
    with the cells that the floorplan adds, so the pair of the placing run
    can differ from the plan's. nextpnr's site check passes such a flip-flop,
    but its DI pin is reachable only from its own slice's LUT, and the
    router stops on it. The flip-flop is rewired to M as the packer does for
    a flip-flop that it leaves unpaired."""
    moved = 0
    for name, _, _, _ in unpaired(cells, where):
        cell = cells[name]
        net = net_of(cell, "DI")
        if net is None or ("M" in cell.ports and cell.ports["M"].net is not None):
            continue
        ctx.disconnectPort(name, "DI")
        if "M" not in cell.ports:
            cell.addInput("M")
        ctx.connectPort(net.name, name, "M")
        cell.setParam("SD", "0")
        moved += 1
    return moved

def hungarian(cost):
    """Row to column assignment of least total cost, rows no more than columns"""
    rows, columns = len(cost), len(cost[0])
    infinite = float("inf")
    row_price = [0.0] * (rows + 1)
    column_price = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column = 0
        least = [infinite] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = owner[column]
            line = cost[current - 1]
            delta, following = infinite, 0
            for j in range(1, columns + 1):
                if used[j]:
                    continue
                reduced = line[j - 1] - row_price[current] - column_price[j]
                if reduced < least[j]:
                    least[j] = reduced
                    way[j] = column
                if least[j] < delta:
                    delta, following = least[j], j
            for j in range(columns + 1):
                if used[j]:
                    row_price[owner[j]] += delta
                    column_price[j] -= delta
                else:
                    least[j] -= delta
            column = following
            if owner[column] == 0:
                break
        while column:
            previous = way[column]
            owner[column] = owner[previous]
            column = previous
    found = [0] * rows
    for j in range(1, columns + 1):
        if owner[j]:
            found[owner[j] - 1] = j - 1
    return found


# Hard block sites
#
# The static placer legalises the multipliers and block RAMs in one step
# near its end. Where a multiplier row is full, a multiplier can land far
# along the row from its logic while another row has free sites, and its
# operand and product nets then stretch across the device. The plan takes
# the logic of a first placement of the same seed as it stands, gives every
# multiplier and block RAM the site of least wire length to that logic (one
# assignment per type, the others of the type left out), and the second
# placement starts with those sites bound.
def hard_plan(ctx):
    cells = {kv.first: kv.second for kv in items(ctx.cells)}
    spot = {}

    def where(cell):
        if cell.name not in spot:
            loc = ctx.getBelLocation(cell.bel)
            spot[cell.name] = (loc.x, loc.y)
        return spot[cell.name]

    bels_of = {kind: [] for kind in HARD_TYPES}
    for bel in items(ctx.getBels()):
        kind = ctx.getBelType(bel)
        if kind in bels_of:
            bels_of[kind].append(bel)

    result = {"sites": {}}
    for kind in HARD_TYPES:
        movable = sorted(name for name, cell in cells.items() if cell.type == kind and cell.bel is not None
                         and "BEL" not in cell.attrs and cell.belStrength != STRENGTH_USER)  # noqa: F821
        if not movable:
            continue
        moving = set(movable)
        held = {str(cell.bel) for name, cell in cells.items()
                if cell.type == kind and cell.bel is not None and name not in moving}
        sites = sorted(str(bel) for bel in bels_of[kind] if str(bel) not in held)
        if len(sites) < len(movable):
            fail(f"{len(movable)} {kind} cells for {len(sites)} free sites")
        site_xy = [tuple(int(v) for v in re.match(r"X(\d+)/Y(\d+)/", site).groups()) for site in sites]

        # bounding box of each net's other ends
        boxes = {}
        for name in movable:
            found = []
            for port in items(cells[name].ports):
                net = port.second.net
                if net is None or net.driver.cell is None or net.driver.cell.type == "DCCA":
                    continue
                users = items(net.users)
                if len(users) > 64:
                    continue
                ends = [user.cell for user in users] + [net.driver.cell]
                points = [where(end) for end in ends if end.name not in moving and end.bel is not None]
                if points:
                    xs = [p[0] for p in points]
                    ys = [p[1] for p in points]
                    found.append((min(xs), max(xs), min(ys), max(ys)))
            boxes[name] = found

        def cost(name, x, y):
            return sum(max(x1, x) - min(x0, x) + max(y1, y) - min(y0, y) for x0, x1, y0, y1 in boxes[name])

        table = [[cost(name, x, y) for x, y in site_xy] for name in movable]
        before = sum(cost(name, *where(cells[name])) for name in movable)
        choice = hungarian(table)
        after = sum(table[row][choice[row]] for row in range(len(movable)))

        for row, name in enumerate(movable):
            result["sites"][name] = sites[choice[row]]
        if kind == "MULT18X18D":
            dsp_check(ctx, cells, result["sites"], moving)
        moved = sum(1 for row, name in enumerate(movable) if sites[choice[row]] != str(cells[name].bel))
        print(f"floorplan: {len(movable)} {kind} on {len(sites)} free sites, {moved} moved, "
              f"wire length of their nets {before} to {after} tiles")
    return result


def dsp_controls(cell):
    """Clock, clock enable and reset nets that a multiplier's registers use"""
    # After placement nextpnr connects every control net of a DSP block to
    # every cell in it, so the nets come from the ports that the register
    # settings name, not from the connected ports.
    used = {"CLK": set(), "CE": set(), "RST": set()}
    for key in items(cell.params):
        value = str(key.second).strip()
        for group in used:
            if str(key.first).endswith("_" + group) and value.startswith(group):
                net = net_name(cell, value)
                if net is not None:
                    used[group].add(net)
    return used


def dsp_check(ctx, cells, plan, moving):
    """At most four clock, clock enable and reset nets in each DSP block"""
    blocks = {}

    def block_of(bel):
        loc = ctx.getBelLocation(bel)
        return (loc.x - loc.z, loc.y)

    for name, cell in cells.items():
        if cell.type != "MULT18X18D" or cell.bel is None:
            continue
        bel = plan[name] if name in moving else str(cell.bel)
        block = blocks.setdefault(block_of(bel), {"CLK": set(), "CE": set(), "RST": set()})
        for group, nets in dsp_controls(cell).items():
            block[group] |= nets
    crowded = sorted(f"X{x}/Y{y} {group}" for (x, y), block in blocks.items()
                     for group, nets in block.items() if len(nets) > 4)
    if crowded:
        fail(f"{len(crowded)} planned DSP blocks have more than four control nets, first {crowded[:3]}")


def hard_place(ctx):
    """Bind every planned multiplier and block RAM to its site"""
    if not HARD_PLAN:
        fail("FLOORPLAN_HARD_PLAN is not set")
    with open(HARD_PLAN) as handle:
        result = json.load(handle)
    cells = {kv.first: kv.second for kv in items(ctx.cells)}
    taken = {str(cell.attrs["BEL"]) for cell in cells.values() if "BEL" in cell.attrs}
    missing = sorted(name for name in result["sites"] if name not in cells)
    if missing:
        fail(f"{len(missing)} planned hard block cells not in the design, first {missing[:3]}")
    clash = sorted(name for name, bel in result["sites"].items() if bel in taken)
    if clash:
        fail(f"{len(clash)} planned hard block sites already taken, first {clash[:3]}")
    for name, bel in result["sites"].items():
        cells[name].setAttr("BEL", bel)
    kinds = {}
    for name in result["sites"]:
        kinds[cells[name].type] = kinds.get(cells[name].type, 0) + 1
    print("floorplan: hard block sites bound: " + ", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items())))


def reserve(ctx):
    """Fill every logic site of the block that the unit does not take with a fixed cell"""
    # Both placers spread their first solution without looking at regions, so
    # region constraints leave cells far outside their region for the
    # legaliser. A fixed cell on every site keeps the block free instead,
    # and the analytic placer sees the block as full from the start. The
    # cells are made before packing, so that the packer gives them the same
    # form as the design's own.
    result = {"unit": {}, "spares": []}
    if MODE == "place":
        if not PLAN:
            fail("FLOORPLAN_PLAN is not set")
        with open(PLAN) as handle:
            result = json.load(handle)
        if tuple(result["block"]) != RESERVED:
            fail(f"plan {PLAN} is for block {result['block']}, not {RESERVED}")
    unit_bels = set(result["unit"].values())
    spares = {spare["bel"]: spare for spare in result["spares"]}
    nets = {kv.first for kv in items(ctx.nets)}
    count = {kind: 0 for kind in HELD}
    keyed = 0
    for x, y, z, bel, kind in block_bels(ctx):
        if bel in unit_bels:
            continue
        name = f"{PLACEHOLDER}{kind}_{count[kind]}"
        if kind == "TRELLIS_COMB":
            cell = ctx.createCell(name, "LUT4")
            cell.setParam("INIT", "0000000000000000")
        else:
            cell = ctx.createCell(name, "TRELLIS_FF")
            spare = spares.get(bel)
            if spare is not None:
                for port in ("CLK", "LSR", "CE"):
                    net = spare.get(port)
                    if net is None:
                        continue
                    net = net.replace("$glbnet$", "")
                    if net not in nets:
                        fail(f"net {net} of the spare flip-flop at {bel} not found")
                    cell.addInput(port)
                    ctx.connectPort(net, name, port)
                # A value such as "1" would read as a bit string, so it
                # keeps the trailing space that marks a string.
                for key, value in spare["params"].items():
                    if value is not None:
                        cell.setParam(key, value + " " if set(value) <= set("01") else value)
                keyed += 1
        cell.setAttr("BEL", bel)
        count[kind] += 1
    tiles = (RESERVED[2] - RESERVED[0] + 1) * (RESERVED[3] - RESERVED[1] + 1)
    print(f"floorplan: columns {RESERVED[0]} to {RESERVED[2]}, rows {RESERVED[1]} to {RESERVED[3]} "
          f"({tiles} tiles), held: " + ", ".join(f"{n} {kind}" for kind, n in count.items())
          + f" ({keyed} flip-flops with the unit's controls), {len(unit_bels)} sites left to the unit")
    if count["TRELLIS_COMB"] == 0 and not unit_bels:
        fail("no logic site found in the reserved block")


def place(ctx):
    """Bind every cell of the unit to the site of the plan"""
    if not PLAN:
        fail("FLOORPLAN_PLAN is not set")
    with open(PLAN) as handle:
        result = json.load(handle)
    cells, unit, joined, chains = unit_members(ctx)
    stable = stable_names(chains)
    actual = {stable.get(name, name): name for name in unit}
    planned = set(result["unit"])
    missing = sorted(set(actual) - planned)
    extra = sorted(planned - set(actual))
    if missing or extra:
        fail(f"the packed unit does not match the plan: {len(missing)} cells not planned "
             f"{missing[:5]}, {len(extra)} planned cells not in the unit {extra[:5]}")
    where = {actual[name]: bel for name, bel in result["unit"].items()}
    moved = 0 if os.environ.get("FLOORPLAN_NO_REPAIR") == "1" else repair_pairs(ctx, cells, where)
    if moved:
        print(f"floorplan: {moved} flip-flops planned away from the LUT that the packer paired them with "
              "take their data through M")
    validate(ctx, result, where, True)
    for name, bel in where.items():
        cells[name].setAttr("BEL", bel)
    print(f"floorplan: {len(result['unit'])} unit cells bound in {len(result['tiles'])} tiles, "
          f"RAM at {result['queue_site']}, {len(joined)} joined by packing")


def check(ctx):
    """On the routed design, the unit sits in the block and nothing else does"""
    cells, unit, joined, _ = unit_members(ctx)

    # Move one cell before checking, to see the check fail: a LUT of the
    # unit to the first free LUT site two rows above the block, a design
    # LUT onto a placeholder's site in the block, or a planned multiplier to
    # the first free multiplier site.
    plant = os.environ.get("FLOORPLAN_PLANT", "")
    if plant not in ("", "unit-outside", "design-inside", "hard-moved"):
        fail(f"unknown plant {plant}")
    hard_sites = {}
    if HARD_PLAN:
        with open(HARD_PLAN) as handle:
            hard_sites = json.load(handle)["sites"]
    if plant == "hard-moved":
        name = next(n for n in sorted(hard_sites) if cells[n].type == "MULT18X18D")
        site = next(bel for bel in items(ctx.getBels()) if ctx.getBelType(bel) == "MULT18X18D"
                    and ctx.checkBelAvail(bel))
    if plant == "unit-outside":
        name = next(n for n in sorted(unit) if cells[n].type == "TRELLIS_COMB")
        site = next(bel for bel in items(ctx.getBels()) if ctx.getBelType(bel) == "TRELLIS_COMB"
                    and ctx.getBelLocation(bel).y == RESERVED[1] - 2 and ctx.checkBelAvail(bel))
    elif plant == "design-inside":
        name = next(n for n in sorted(cells) if n not in unit and not n.startswith(PLACEHOLDER)
                    and cells[n].type == "TRELLIS_COMB" and cells[n].bel is not None)
        site = next(str(cells[n].bel) for n in sorted(cells) if n.startswith(PLACEHOLDER)
                    and cells[n].type == "TRELLIS_COMB" and cells[n].bel is not None)
        ctx.unbindBel(site)
    if plant:
        ctx.unbindBel(cells[name].bel)
        ctx.bindBel(site, cells[name], STRENGTH_USER)  # noqa: F821
        print(f"floorplan: plant {plant}, {name} moved to {site}")

    outside, intruders, unplaced = [], [], []
    placeholders = 0
    queue = []
    rotators = {}
    for name, cell in cells.items():
        if cell.bel is None:
            if name in unit:
                unplaced.append(name)
            continue
        loc = ctx.getBelLocation(cell.bel)
        x, y = loc.x, loc.y
        rotator = re.match(r"(.*\.(phase_[abc]|rvp))\.", name)
        if rotator:
            rotators.setdefault(rotator.group(1), []).append((x, y))
        if name in unit:
            if cell.type == "DP16KD":
                queue.append(str(cell.bel))
            elif not reserved(x, y):
                outside.append(f"{name} ({cell.type}) at ({x}, {y})")
            continue
        if not reserved(x, y):
            continue
        if name.startswith(PLACEHOLDER):
            placeholders += 1
        elif cell.type in KEPT_FREE:
            intruders.append(f"{name} ({cell.type}) at ({x}, {y})")

    kinds = {}
    for name in unit:
        kinds[cells[name].type] = kinds.get(cells[name].type, 0) + 1
    lines = [f"unit {UNIT}: " + ", ".join(f"{n} {kind}" for kind, n in sorted(kinds.items()))
             + f", {len(joined)} joined by packing",
             f"unit RAM at {', '.join(queue) or 'none'} (planned {QUEUE_SITE})",
             f"unit cells outside the block: {len(outside)}"]
    lines += outside[:20]
    lines += [f"unit cells not placed: {len(unplaced)}"] + unplaced[:20]
    lines += [f"placeholders in the reserved block: {placeholders}",
              f"other design cells in the reserved block: {len(intruders)}"]
    lines += intruders[:20]

    # where the phase generators ended up, against the block
    for rotator, locs in sorted(rotators.items()):
        x = sum(l[0] for l in locs) / len(locs)
        y = sum(l[1] for l in locs) / len(locs)
        dx = max(RESERVED[0] - x, 0, x - RESERVED[2])
        dy = max(RESERVED[1] - y, 0, y - RESERVED[3])
        lines.append(f"phase generator {rotator}: {len(locs)} cells, centre ({x:.0f}, {y:.0f}), "
                     f"{dx + dy:.0f} tiles from the block")
    # multipliers and block RAMs against their planned sites
    off_plan = [f"{name} at {cells[name].bel if name in cells else 'nowhere'}, planned {bel}"
                for name, bel in sorted(hard_sites.items())
                if name not in cells or cells[name].bel is None or str(cells[name].bel) != bel]
    if HARD_PLAN:
        lines.append(f"hard block cells on their planned sites: {len(hard_sites) - len(off_plan)} "
                     f"of {len(hard_sites)}")
        lines += off_plan[:20]
    ok = (placeholders > 0 and not intruders and not outside and not unplaced
          and len(queue) == 1 and queue[0] == QUEUE_SITE and kinds.get("TRELLIS_COMB", 0) > 0
          and not off_plan and (not HARD_PLAN or hard_sites))
    lines.append("floorplan " + ("PASS" if ok else "FAIL"))
    text = "\n".join(lines) + "\n"
    report = os.environ.get("FLOORPLAN_REPORT")
    if report:
        with open(report, "w") as handle:
            handle.write(text)
    members = os.environ.get("FLOORPLAN_UNIT_LIST")
    if members:
        with open(members, "w") as handle:
            handle.write("".join(f"{name}\n" for name in sorted(unit)))
    print(text)
    if not ok:
        raise SystemExit("floorplan check failed")


packed = any(kv.second.type == "TRELLIS_COMB" for kv in items(ctx.cells))  # noqa: F821
placed = any(kv.second.type == "TRELLIS_COMB" and kv.second.bel is not None
             and not kv.first.startswith(PLACEHOLDER) for kv in items(ctx.cells))  # noqa: F821
if MODE == "check":
    check(ctx)  # noqa: F821
elif not packed:
    reserve(ctx)  # noqa: F821
elif placed:
    if HARD != "plan":
        fail("run after placement only to plan the hard block sites (FLOORPLAN_HARD=plan)")
    if not HARD_PLAN:
        fail("FLOORPLAN_HARD_PLAN is not set")
    result = hard_plan(ctx)  # noqa: F821
    with open(HARD_PLAN, "w") as handle:
        json.dump(result, handle, indent=1, sort_keys=True)
    print(f"floorplan: hard block plan written to {HARD_PLAN}", flush=True)
    os._exit(0)
elif MODE == "plan":
    result, where = plan(ctx)  # noqa: F821
    validate(ctx, result, where, False)  # noqa: F821
    with open(PLAN, "w") as handle:
        json.dump(result, handle, indent=1)
    print(f"floorplan: plan written to {PLAN}", flush=True)
    os._exit(0)
elif MODE == "place":
    place(ctx)  # noqa: F821
    if HARD == "place":
        hard_place(ctx)  # noqa: F821
