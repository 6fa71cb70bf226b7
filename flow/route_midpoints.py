# Repeater points on routed nets, for size_drivers.tcl
# A net whose driver is already the strongest of its kind and still misses the slew limit
# at ss is held up by its wire: the nets seen cross the south macro row through a channel
# hundreds of microns away and run on met1 in the strips (run 20: 1,384 um between pins
# 462 um apart). A repeater halfway along the routed path, not the straight line, divides
# the wire's delay by about four. This script reads the routed database, follows each named
# net's wire from its driver to its farthest load, and picks the point nearest to half that
# length where a cell can stand: in the core, and clear of every macro and its halo.
#
# Run as: ODB=... NETS=file OUTPUT=file openroad -python -no_init -exit route_midpoints.py
# Output, one line a net: name, x and y in um, routed length to the farthest load, length
# to the point, and the load pins ("instance/pin") beyond the point. A net without a usable
# point gets a line "name none reason".

import heapq
import os
import sys

import odb

# A point can take a cell if a place within REACH_UM of it, straight along x or y, lies in
# the core and clear of every macro's box grown by the edge halo (20 um): the legalizer
# then moves the repeater that little. The middle of a 40 um channel between macros is
# farther than that from any row, and is refused.
KEEP_OUT_UM = 20.0
REACH_UM = 20.0
# Candidate points along the path
STEP_UM = 2.0

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
keep_out = int(KEEP_OUT_UM * dbu)
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin() - keep_out, box.yMin() - keep_out, box.xMax() + keep_out, box.yMax() + keep_out))


def clear(x, y):
    if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
        return False
    for x0, y0, x1, y1 in macros:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return False
    return True


def legal(x, y):
    reach = int(REACH_UM * dbu)
    for d in (0, reach // 3, 2 * reach // 3, reach):
        for dx, dy in ((d, 0), (-d, 0), (0, d), (0, -d)):
            if clear(x + dx, y + dy):
                return True
    return False


def wire_graph(wire):
    """Nodes are (x, y) points of the wire; edges its segments; pins map to nodes."""
    edges = {}
    pins = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    prev = None
    # A branch starts at a junction, which names an earlier point of the stream by its index
    points = {}
    W = odb.dbWireDecoder
    while True:
        op = decoder.next()
        if op == W.END_DECODE:
            break
        if op in (W.PATH, W.SHORT, W.VWIRE):
            prev = None
        elif op == W.JUNCTION:
            prev = points.get(decoder.getJunctionValue())
        elif op in (W.POINT, W.POINT_EXT):
            point = tuple(decoder.getPoint() if op == W.POINT else decoder.getPoint_ext()[:2])
            points[decoder.getJunctionId()] = point
            edges.setdefault(point, {})
            if prev is not None and prev != point:
                length = abs(prev[0] - point[0]) + abs(prev[1] - point[1])
                edges[prev][point] = min(length, edges[prev].get(point, length))
                edges[point][prev] = edges[prev][point]
            prev = point
        elif op in (W.VIA, W.TECH_VIA) and prev is not None:
            points[decoder.getJunctionId()] = prev
        elif op == W.ITERM and prev is not None:
            pins.setdefault(decoder.getITerm().getId(), []).append(prev)
    # A branch or a via can join a segment between its ends: the segment is split there
    segments = {(a, b) if a < b else (b, a) for a in edges for b in edges[a]}
    for a, b in segments:
        inner = [p for p in edges if p not in (a, b)
                 and ((a[0] == b[0] == p[0] and min(a[1], b[1]) < p[1] < max(a[1], b[1]))
                      or (a[1] == b[1] == p[1] and min(a[0], b[0]) < p[0] < max(a[0], b[0])))]
        if not inner:
            continue
        chain = sorted([a, b] + inner)
        for p, q in zip(chain, chain[1:]):
            length = abs(p[0] - q[0]) + abs(p[1] - q[1])
            edges[p][q] = min(length, edges[p].get(q, length))
            edges[q][p] = edges[p][q]
    # Wires that end on one pin from two sides join through the pin's shapes
    for nodes in pins.values():
        for p, q in zip(nodes, nodes[1:]):
            if p != q:
                edges[p][q] = 0
                edges[q][p] = 0
    return edges, pins


def nearest_node(edges, iterm):
    box = iterm.getBBox()
    cx = (box.xMin() + box.xMax()) // 2
    cy = (box.yMin() + box.yMax()) // 2
    return min(edges, key=lambda p: abs(p[0] - cx) + abs(p[1] - cy))


def shortest_paths(edges, start):
    distance = {start: 0}
    before = {}
    queue = [(0, start)]
    while queue:
        d, node = heapq.heappop(queue)
        if d > distance[node]:
            continue
        for other, length in edges[node].items():
            if d + length < distance.get(other, 1 << 62):
                distance[other] = d + length
                before[other] = node
                heapq.heappush(queue, (d + length, other))
    return distance, before


def join_pin_shapes(edges, net):
    for iterm in net.getITerms():
        box = iterm.getBBox()
        inside = sorted(p for p in edges if box.xMin() <= p[0] <= box.xMax() and box.yMin() <= p[1] <= box.yMax())
        for p, q in zip(inside, inside[1:]):
            edges[p][q] = 0
            edges[q][p] = 0


def pin_name(iterm):
    return iterm.getInst().getName() + "/" + iterm.getMTerm().getName()


def split(net):
    wire = net.getWire()
    if wire is None:
        return "none unrouted"
    edges, pins = wire_graph(wire)
    if not edges:
        return "none empty"
    driver = None
    loads = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = iterm
        elif iterm.isInputSignal():
            loads.append(iterm)
    if driver is None or not loads:
        return "none no driver or loads"
    start = pins[driver.getId()][0] if driver.getId() in pins else nearest_node(edges, driver)
    distance, before = shortest_paths(edges, start)
    # A diode's place on the wire does not matter, and one that the wire reaches only
    # through another cell's pin is left with the driver
    load_nodes = None
    for attempt in (1, 2):
        load_nodes = {}
        for iterm in loads:
            nodes = pins.get(iterm.getId()) or [nearest_node(edges, iterm)]
            reached = [node for node in nodes if node in distance]
            if not reached:
                if iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                    continue
                load_nodes = None
                break
            load_nodes[pin_name(iterm)] = min(reached, key=lambda n: distance[n])
        if load_nodes is not None:
            break
        if attempt == 2:
            return "none load off the wire"
        # The detailed router can end a wire on a pin's shape without naming the pin in the
        # wire (a trial ECO on run 23's base: host_req, a scan enable net and a sample
        # register's net came in pieces joined only through pins). Such a net's points
        # inside one pin's shape are joined, and the search runs again.
        join_pin_shapes(edges, net)
        distance, before = shortest_paths(edges, start)
    far = max(load_nodes.values(), key=lambda n: distance[n])
    total = distance[far]
    if total <= 0:
        return "none zero length"
    path = [far]
    while path[-1] != start:
        path.append(before[path[-1]])
    path.reverse()
    best = None
    step = int(STEP_UM * dbu)
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        count = max(1, length // step)
        for i in range(count + 1):
            x = a[0] + (b[0] - a[0]) * i // count
            y = a[1] + (b[1] - a[1]) * i // count
            d = distance[a] + length * i // count
            if legal(x, y) and (best is None or abs(d - total / 2) < abs(best[2] - total / 2)):
                best = (x, y, d)
    if best is None:
        return "none no legal point"
    x, y, d = best
    if not 0.25 * total <= d <= 0.75 * total:
        return "none nearest legal point at %.0f%% of the path" % (100.0 * d / total)
    beyond = [name for name, node in load_nodes.items() if distance[node] > d]
    if not beyond:
        return "none no load beyond the point"
    return "%.3f %.3f %.1f %.1f %s" % (x / dbu, y / dbu, total / dbu, d / dbu, " ".join(sorted(beyond)))


with open(os.environ["NETS"]) as names, open(os.environ["OUTPUT"], "w") as output:
    for name in names.read().split("\n"):
        if not name:
            continue
        net = block.findNet(name)
        if net is None:
            sys.exit("route_midpoints: no net " + name)
        output.write(name + " " + split(net) + "\n")
