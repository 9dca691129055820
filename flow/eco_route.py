# TSU ECO route, scratch session

import hashlib
import os
import resource
import sys
import time

import odb
from openroad import Design, Tech

started = time.time()


def say(message):
    print(f"eco_route: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"eco_route: FAIL {message}", flush=True)
    sys.exit(1)


def patches(wire):
    # The path iterator skips patches, so decode them: each is offset from the point before it, and its
    # offsets are read from the wire's data because the binding cannot return them
    found = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return found
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            first = decoder.getJunctionId()
            if [wire.getOpcode(first + step) & 0x1F for step in range(4)] != [14, 11, 11, 11]:
                fail(f"net {wire.getNet().getName()} has a patch that cannot be read")
            x1, y1, x2, y2 = (wire.getData(first + step) for step in range(4))
            found.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


def wire_items(net):
    # Each shape of a net's wire, patches included: ("via", via, x, y) or (layer, x1, y1, x2, y2)
    items = []
    wire = net.getWire()
    if wire is None:
        return items
    items += patches(wire)
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                items.append(("via", shape.getTechVia() or shape.getVia(), x, y))
            else:
                items.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return items


def shape_line(name, item):
    if item[0] == "via":
        return f"{name} via {item[1].getName()} {item[2]} {item[3]}"
    return f"{name} {item[0].getName()} {item[1]} {item[2]} {item[3]} {item[4]}"


def wire_shapes(net):
    return [shape_line(net.getName(), item) for item in wire_items(net)]


def item_boxes(item):
    # Boxes of one shape as (layer name, x1, y1, x2, y2), a via's boxes placed at its origin
    if item[0] != "via":
        return [(item[0].getName(), *item[1:])]
    _, via, x, y = item
    return [(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes() if box.getTechLayer() is not None]


def special_shapes(net):
    lines = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                lines.append(f"{net.getName()} via {via.getName()} {x} {y}")
            else:
                lines.append(f"{net.getName()} {box.getTechLayer().getName()} "
                             f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}")
    return lines


def rectangle(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def digest(lines):
    return hashlib.sha256(("\n".join(sorted(lines)) + "\n").encode()).hexdigest()


def connected(net):
    # Each node is one rectangle on one layer. A via's boxes share one node group, and every box of one
    # pin is joined, because the cell connects them inside.
    boxes = []
    groups = []

    def add(layer, rect, group):
        boxes.append((layer, rect))
        groups.append(group)

    group = 0
    pins = []
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        first = group
        for pin in iterm.getMTerm().getMPins():
            for box in pin.getGeometry():
                layer = box.getTechLayer()
                if layer is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() for corner in corners)
                ys = sorted(corner.y() for corner in corners)
                add(layer.getName(), (xs[0], ys[0], xs[1], ys[1]), first)
        pins.append(first)
        group += 1
    for bterm in net.getBTerms():
        first = group
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                add(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), first)
        pins.append(first)
        group += 1
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    for box in via.getBoxes():
                        add(box.getTechLayer().getName(),
                            (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y), group)
                else:
                    add(shape.getTechLayer().getName(),
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), group)
                group += 1
        for layer, x1, y1, x2, y2 in patches(wire):
            add(layer.getName(), (x1, y1, x2, y2), group)
            group += 1
    if len(pins) < 2:
        return True

    parent = list(range(group))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for index, (layer, rect) in enumerate(boxes):
        by_layer.setdefault(layer, []).append(index)
    for members in by_layer.values():
        members.sort(key=lambda index: boxes[index][1][0])
        for position, first in enumerate(members):
            a = boxes[first][1]
            for second in members[position + 1:]:
                b = boxes[second][1]
                if b[0] > a[2]:
                    break
                if b[1] <= a[3] and a[1] <= b[3]:
                    parent[find(groups[first])] = find(groups[second])
    roots = {find(pin) for pin in pins}
    return len(roots) == 1


class Window:
    """Bins of one micron marked where a routed net's guide lies within the margin"""

    def __init__(self, block, margin):
        self.unit = block.getDbUnitsPerMicron()
        self.margin = int(margin * self.unit)
        die = block.getDieArea()
        self.columns = die.xMax() // self.unit + 1
        self.rows = die.yMax() // self.unit + 1
        self.marked = [[0] * self.columns for _ in range(self.rows)]

    def span(self, rect, bloat=0):
        return (max(0, (rect.xMin() - bloat) // self.unit), max(0, (rect.yMin() - bloat) // self.unit),
                min(self.columns - 1, (rect.xMax() + bloat) // self.unit),
                min(self.rows - 1, (rect.yMax() + bloat) // self.unit))

    def mark(self, rect):
        x1, y1, x2, y2 = self.span(rect, self.margin)
        for row in range(y1, y2 + 1):
            line = self.marked[row]
            for column in range(x1, x2 + 1):
                line[column] = 1

    def close(self):
        self.sums = [[0] * (self.columns + 1) for _ in range(self.rows + 1)]
        for row in range(self.rows):
            total = 0
            for column in range(self.columns):
                total += self.marked[row][column]
                self.sums[row + 1][column + 1] = self.sums[row][column + 1] + total

    def count(self, rect):
        x1, y1, x2, y2 = self.span(rect)
        return (self.sums[y2 + 1][x2 + 1] - self.sums[y1][x2 + 1] - self.sums[y2 + 1][x1]
                + self.sums[y1][x1]), (x2 - x1 + 1) * (y2 - y1 + 1)

    def touches(self, rect):
        return self.count(rect)[0] > 0

    def contains(self, rect):
        marked, bins = self.count(rect)
        return marked == bins

    def share(self):
        return self.sums[self.rows][self.columns] / (self.rows * self.columns)


def decode(net):
    codes = odb.dbWireDecoder
    lines = [f"N {net.getName()}"]
    wire = net.getWire()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == codes.END_DECODE:
            break
        if opcode == codes.PATH:
            lines.append(f"P {decoder.getLayer().getName()} {decoder.getWireType()}")
        elif opcode == codes.JUNCTION:
            lines.append(f"J {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}")
        elif opcode == codes.SHORT:
            lines.append(f"S {decoder.getJunctionValue()} {decoder.getLayer().getName()} {decoder.getWireType()}")
        elif opcode == codes.RULE:
            lines[-1] += f" {decoder.getRule().getNonDefaultRule().getName()}"
        elif opcode == codes.POINT:
            x, y = decoder.getPoint()
            lines.append(f"X {x} {y} {decoder.getJunctionId()}")
        elif opcode == codes.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            lines.append(f"E {x} {y} {extension} {decoder.getJunctionId()}")
        elif opcode == codes.TECH_VIA:
            lines.append(f"T {decoder.getTechVia().getName()} {decoder.getJunctionId()}")
        elif opcode == codes.VIA:
            lines.append(f"V {decoder.getVia().getName()} {decoder.getJunctionId()}")
        elif opcode == codes.RECT:
            first = decoder.getJunctionId()
            if [wire.getOpcode(first + step) & 0x1F for step in range(4)] != [14, 11, 11, 11]:
                fail(f"net {net.getName()} has a patch that cannot be read")
            lines.append("B " + " ".join(str(wire.getData(first + step)) for step in range(4)))
        else:
            fail(f"net {net.getName()} has wire opcode {opcode}, which the copy does not carry")
    lines.append("Z")
    return lines


def held_lines(block):
    return [line for net in block.getNets() if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            for line in special_shapes(net)]


def read_names(path):
    if not os.path.exists(path):
        return []
    with open(path) as listing:
        return listing.read().split()


def write_names(path, names):
    with open(path, "w") as listing:
        listing.write("".join(f"{name}\n" for name in names))


def run_tcl(command):
    design.evalTclString(command)


def prepare():
    # Read the kit and the DEF of the patched design
    for name in ["asap7_tech_1x_201209"] + [f"asap7sc7p5t_28_{flavour}_1x_220121a" for flavour in ("L", "SL", "R")] \
            + ["fakeregfile_128x64", "fakeram_256x64"]:
        tech.readLef(f"{platform}/lef/{name}.lef")
    design.readDef(f"{scratch}/patched.def")
    block = design.getBlock()
    names = set(read_names(f"{work}/nets.txt"))
    say(f"read the DEF, {len(names)} nets to route")

    # Find the signal pins of the new and moved cells, and of the cells that the last round could not reach,
    # in bins of one micron
    unit = block.getDbUnitsPerMicron()
    pins = {}
    cells = read_names(f"{work}/cells.txt")
    for name in cells:
        inst = block.findInst(name)
        if inst is None:
            continue
        transform = inst.getTransform()
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for pin in iterm.getMTerm().getMPins():
                for box in pin.getGeometry():
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    for column in range(xs[0] // unit, xs[1] // unit + 1):
                        for row in range(ys[0] // unit, ys[1] // unit + 1):
                            pins.setdefault((column, row), []).append((xs[0], ys[0], xs[1], ys[1], inst))

    def over_pin(net, item):
        for layer, x1, y1, x2, y2 in item_boxes(item):
            if layer not in ("M1", "M2"):
                continue
            for column in range(x1 // unit, x2 // unit + 1):
                for row in range(y1 // unit, y2 // unit + 1):
                    for px1, py1, px2, py2, inst in pins.get((column, row), ()):
                        if x1 <= px2 and px1 <= x2 and y1 <= py2 and py1 <= y2 \
                                and not any(iterm.getInst() == inst for iterm in net.getITerms()):
                            return True
        return False

    # Release every net with wiring on M1 or M2 over one of those pins, because a held wire there can block
    # the pin for good. Hold every other net as special wiring with exactly its shapes, so that the router
    # keeps it as it is. Note that a held clock net's non-default spacing is then no longer kept by the router,
    # which spaces new wires from it by the layer's own rules.
    held = 0
    lines = []
    released = []
    routed = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        items = [] if name in names else wire_items(net)
        if name not in names and pins and any(over_pin(net, item) for item in items):
            released.append(name)
            names.add(name)
        if name in names:
            if net.isSpecial() or net.getSWires():
                fail(f"net {name} to route has special wiring")
            if net.getWire() is not None:
                odb.dbWire.destroy(net.getWire())
            routed.append(net)
            continue
        lines += [shape_line(name, item) for item in items]
        wire = net.getWire()
        if wire is not None:
            swire = odb.dbSWire.create(net, "ROUTED")
            for item in items:
                if item[0] == "via":
                    odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
                else:
                    odb.dbSBox.create(swire, *item, "NONE")
            odb.dbWire.destroy(wire)
        net.setSpecial()
        held += 1
    if len(routed) != len(names):
        fail(f"{len(names) - len(routed)} listed nets are not in the design")
    converted = digest(lines)
    say(f"{len(released)} held nets released over the pins of {len(cells)} cells, {held} nets held as special wiring "
        f"with {len(lines)} shapes, digest {converted[:16]}")

    # Route the remaining nets as the flow's global route does. This session has no timing, so the global
    # router's timing-driven layer assignment cannot act, and long nets of critical paths came out on M2 and
    # M3 (run 032). The nets to route that the main session lists under its setup floor (ECO_ROUTE_CRITICAL)
    # are therefore marked as clock nets for the global route alone, which gives them the clock nets' layers,
    # M4 and up, with pin access below; their wires stay signal wires.
    listing = env.get("ECO_ROUTE_CRITICAL", "")
    if not listing or not os.path.exists(listing):
        fail(f"no list of nets under the setup floor: ECO_ROUTE_CRITICAL is '{listing}'")
    critical = [block.findNet(name) for name in read_names(listing) if name in names]
    for net in critical:
        if net.getSigType() != "SIGNAL":
            fail(f"listed net {net.getName()} is not a signal net")
        net.setSigType("CLOCK")
    run_tcl(f"set_routing_layers -signal M2-{top} -clock M4-{top}")
    for entry in env["FLOW_ROUTE_ADJUSTMENTS"].split():
        layer, adjustment = entry.split(":")
        run_tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
    run_tcl(f"global_route -congestion_report_file {work}/congestion.rpt")
    for net in critical:
        net.setSigType("SIGNAL")
    say(f"global route, {len(critical)} nets under the setup floor on the clock layers")

    # Group the routed nets whose windows lie within a micron of each other, so that each group is routed in
    # a window of its own
    window = Window(block, margin + 1.0)
    owner = {}
    parent = list(range(len(routed)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, net in enumerate(routed):
        rects = [guide.getBox() for guide in net.getGuides()] + [iterm.getBBox() for iterm in net.getITerms()]
        for rect in rects:
            x1, y1, x2, y2 = window.span(rect, window.margin)
            for row in range(y1, y2 + 1):
                for column in range(x1, x2 + 1):
                    other = owner.setdefault((column, row), index)
                    if other != index:
                        parent[find(other)] = find(index)
    groups = {}
    for index, net in enumerate(routed):
        groups.setdefault(find(index), []).append(net.getName())

    # Route small groups together, up to a share of the die in one window, because each session spends half
    # a minute on reading and cutting the design. The router's time and memory follow the window's area.
    inner = Window(block, margin)
    shares = {}
    for root, group in groups.items():
        bins = set()
        for name in group:
            for guide in block.findNet(name).getGuides():
                x1, y1, x2, y2 = inner.span(guide.getBox(), inner.margin)
                bins.update((column, row) for column in range(x1, x2 + 1) for row in range(y1, y2 + 1))
        shares[root] = 100.0 * len(bins) / (inner.rows * inner.columns)
    cap = float(env.get("ECO_ROUTE_BATCH", 4.0))
    batches = []
    for root in sorted(groups, key=lambda root: shares[root], reverse=True):
        for batch in batches:
            if batch["share"] + shares[root] <= cap:
                break
        else:
            batch = {"share": 0.0, "groups": 0, "nets": []}
            batches.append(batch)
        batch["share"] += shares[root]
        batch["groups"] += 1
        batch["nets"] += groups[root]
    with open(f"{work}/windows.txt", "w") as listing:
        for batch in batches:
            listing.write(" ".join(sorted(batch["nets"])) + "\n")
    say(f"{len(groups)} groups in {len(batches)} windows: "
        + ", ".join(f"{batch['groups']} groups of {len(batch['nets'])} nets in {batch['share']:.2f}%"
                    for batch in batches))

    design.writeDb(f"{work}/prepared.odb")
    write_names(f"{work}/released.txt", released)
    with open(f"{work}/result.txt", "w") as result:
        result.write(f"held {held}\nheld_converted {converted}\nreleased {len(released)}\n"
                     f"groups {len(groups)}\nwindows {len(batches)}\n")
    say("wrote the prepared database")


def markers(block, report):
    # Find the held nets that own a shape in a marker, and the cells named in one
    nets = set()
    cells = set()
    boxes = []
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if fields[:1] == ["srcs:"]:
                for source in fields[1:]:
                    kind, _, name = source.partition(":")
                    if kind == "net":
                        nets.add(name)
                    elif kind == "inst":
                        cells.add(name)
                    elif kind == "iterm":
                        cells.add(name.rpartition("/")[0])
            elif fields[:1] == ["bbox"]:
                numbers = [float(value) for value in line.replace("(", " ").replace(")", " ").replace(",", " ")
                           .replace("-", " ").split()[2:6]]
                boxes.append((fields[-1], [int(round(value * block.getDbUnitsPerMicron())) for value in numbers]))
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                for item in ([("via", box.getTechVia() or box.getBlockVia(), *box.getViaXY())] if box.isVia()
                             else [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())]):
                    for layer, x1, y1, x2, y2 in item_boxes(item):
                        for marker_layer, (mx1, my1, mx2, my2) in boxes:
                            if layer == marker_layer and x1 <= mx2 and mx1 <= x2 and y1 <= my2 and my1 <= y2:
                                nets.add(net.getName())
    held = {net.getName() for net in block.getNets()
            if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")}
    return sorted(nets & held), sorted(cell for cell in cells if block.findInst(cell) is not None)


def route_window():
    # Read the prepared design and keep only this window's routed nets
    design.readDb(f"{prepared}/prepared.odb")
    block = design.getBlock()
    windows = [line.split() for line in open(f"{prepared}/windows.txt")]
    names = set(windows[int(env["ECO_ROUTE_WINDOW"])])
    others = {name for nets in windows for name in nets} - names
    for name in others:
        odb.dbNet.destroy(block.findNet(name))
    routed = [block.findNet(name) for name in sorted(names)]
    say(f"read the prepared design, {len(routed)} nets to route, {len(others)} of other windows removed")

    # Keep only what lies near the routed nets' guides, because the router otherwise works through every
    # shape of the die in each pass. Shapes are kept or removed whole, and the route is checked below to stay
    # clear of the window's edge, so every shape that a routed wire can meet is present.
    window = Window(block, margin)
    for net in routed:
        for guide in net.getGuides():
            window.mark(guide.getBox())
    window.close()
    removed = 0
    for inst in list(block.getInsts()):
        if not window.touches(rectangle(inst.getBBox())):
            odb.dbInst.destroy(inst)
            removed += 1
    boxes = 0
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for box in list(swire.getWires()):
                if not window.touches(rectangle(box)):
                    odb.dbSBox.destroy(box)
                    boxes += 1
    kept = digest(held_lines(block))
    say(f"window of {100.0 * window.share():.2f}% of the die, {removed} instances and {boxes} special shapes "
        f"outside it removed")

    run_tcl(f"set_routing_layers -signal M2-{top} -clock M4-{top}")
    run_tcl(f"detailed_route -output_drc {work}/drc.rpt -droute_end_iter {passes} -or_seed 1 -verbose 1")
    violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
    say(f"detailed route, {violations} violations")

    # Check the result: every routed net connected, held wiring untouched, no wire near the window's edge
    opens = [net.getName() for net in routed if not connected(net)]
    say(f"{len(routed) - len(opens)} of {len(routed)} routed nets connected")
    for name in opens[:20]:
        print(f"eco_route: open net {name}", flush=True)
    after = digest(held_lines(block))
    say(f"held shapes in the window {'unchanged' if after == kept else 'CHANGED'} by the route")
    clearance = int(float(env.get("ECO_ROUTE_CLEARANCE", 0.5)) * block.getDbUnitsPerMicron())
    strays = 0
    for net in routed:
        for item in wire_items(net):
            if item[0] == "via":
                x, y = item[2], item[3]
                rect = odb.Rect(x - clearance, y - clearance, x + clearance, y + clearance)
            else:
                rect = odb.Rect(item[1] - clearance, item[2] - clearance, item[3] + clearance, item[4] + clearance)
            if not window.contains(rect):
                strays += 1
    say(f"{strays} routed shapes nearer than {clearance / block.getDbUnitsPerMicron()} um to the window's edge")

    # Find what to release in the next round
    release, cells = markers(block, f"{work}/drc.rpt") if violations else ([], [])
    if violations:
        say(f"{len(release)} held nets and {len(cells)} cells in the markers")

    # Write the routed nets' wires for the copy into the original database
    routed_lines = []
    with open(f"{work}/wires.txt", "w") as dump:
        for net in routed:
            if net.getWire() is None:
                continue
            dump.write("\n".join(decode(net)) + "\n")
            routed_lines += wire_shapes(net)
        for via in block.getVias():
            dump.write(f"A {via.getName()}" + "".join(
                f" {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
                for box in via.getBoxes()) + "\n")
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
    with open(f"{work}/result.txt", "w") as result:
        result.write(f"violations {violations}\nopens {len(opens)}\nrouted {len(routed)}\n"
                     f"window {100.0 * window.share():.2f}\nwindow_changed {int(after != kept)}\n"
                     f"strays {strays}\nrouted_digest {digest(routed_lines)}\npeak {peak:.0f}\n")
    write_names(f"{work}/release.txt", release)
    write_names(f"{work}/reach.txt", cells)
    say(f"wrote the routed wires, peak memory {peak:.0f} MB")


env = os.environ
platform = f"{env['FLOW_HOME']}/platforms/asap7"
scratch = env["ECO_ROUTE_SCRATCH"]
work = env["ECO_ROUTE_WORK"]
prepared = env.get("ECO_ROUTE_PREPARED", work)
top = env["FLOW_ROUTE_TOP"]
margin = float(env.get("ECO_ROUTE_MARGIN", 1.5))
passes = env.get("ECO_ROUTE_PASSES", env.get("FLOW_DROUTE_ITERATIONS", 64))
tech = Tech()
design = Design(tech)
run_tcl(f"set_thread_count {env['FLOW_THREADS']}")
if env["ECO_ROUTE_STAGE"] == "prepare":
    prepare()
else:
    route_window()
