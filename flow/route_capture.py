# Route the SRAM read capture flops from their pads
#
# Run by nextpnr-ecp5 with --pre-route, after flow/place_capture.py has
# bound each capture flop where its pad reaches it soonest. Each pad's route
# to its flop is searched on the free routing graph and locked, so the
# router keeps it. Left to router1, a few of these routes took 0.1 to 0.25 ns
# more than the shortest one. A capture flop that is not placed, or whose
# pad reaches it by no free route within CAPTURE_ROUTE_MAX_NS, stops the run.

import heapq
import os
import re

CAPTURE = re.compile(r"g_dq\[(\d+)\]\.read_capture")
BEL_XY = re.compile(r"X(\d+)/Y(\d+)/")
ROUTE_MAX_NS = float(os.environ.get("CAPTURE_ROUTE_MAX_NS", "0.825"))
SEARCH_TILES = 5


def shortest_route(source, sink, px, py):
    """Pips of the fastest free route from source to sink wire, slowest corner"""
    best = {str(source): (0.0, None, None)}
    heap = [(0.0, str(source), source)]
    done = set()
    while heap:
        delay, key, wire = heapq.heappop(heap)
        if key in done:
            continue
        done.add(key)
        if key == str(sink):
            pips = []
            while best[key][1] is not None:
                pips.append(best[key][2])
                key = best[key][1]
            return delay, pips[::-1]
        for pip in ctx.getPipsDownhill(wire):
            if not ctx.checkPipAvail(pip):
                continue
            target = ctx.getPipDstWire(pip)
            name = str(target)
            match = BEL_XY.match(name)
            if match and (abs(int(match.group(1)) - px) > SEARCH_TILES or abs(int(match.group(2)) - py) > SEARCH_TILES):
                continue
            if name in done or not ctx.checkWireAvail(target):
                continue
            total = delay + ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
            if total <= ROUTE_MAX_NS and total < best.get(name, (9e9,))[0]:
                best[name] = (total, key, pip)
                heapq.heappush(heap, (total, name, target))
    return None, None


# find the capture flops and their pads
flops = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" or not CAPTURE.search(name):
        continue
    port = "M" if "M" in cell.ports and cell.ports["M"].net is not None else "DI"
    net = cell.ports[port].net
    pad = net.driver.cell if net is not None else None
    if pad is None or pad.type != "TRELLIS_IO" or cell.bel is None or pad.bel is None:
        raise RuntimeError(f"route_capture: {name} is not placed beside a placed pad")
    flops.append((name, cell, port, net, pad))
if not flops:
    raise RuntimeError("route_capture: no read_capture flop found")

# route and lock each pad's route to its flop
slowest = 0.0
for name, cell, port, net, pad in sorted(flops, key=lambda flop: flop[0]):
    source = ctx.getBelPinWire(pad.bel, "O")
    sink = ctx.getBelPinWire(cell.bel, port)
    px, py = (int(value) for value in BEL_XY.match(str(pad.bel)).groups())
    delay, pips = shortest_route(source, sink, px, py)
    if delay is None:
        raise RuntimeError(f"route_capture: no free route within {ROUTE_MAX_NS} ns from {pad.bel} to {name}")
    if ctx.getBoundWireNet(source) is None:
        ctx.bindWire(source, net, STRENGTH_LOCKED)  # noqa: F821
    for pip in pips:
        ctx.bindPip(pip, net, STRENGTH_LOCKED)  # noqa: F821
    slowest = max(slowest, delay)
print(f"route_capture: {len(flops)} capture routes locked, slowest {slowest:.3f} ns (limit {ROUTE_MAX_NS} ns)")
