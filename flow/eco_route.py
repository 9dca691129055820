# TSU ECO route, scratch session

import hashlib
import os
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


def wire_shapes(net):
    lines = []
    wire = net.getWire()
    if wire is None:
        return lines
    for layer, x1, y1, x2, y2 in patches(wire):
        lines.append(f"{net.getName()} {layer.getName()} {x1} {y1} {x2} {y2}")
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
                lines.append(f"{net.getName()} via {via.getName()} {x} {y}")
            else:
                lines.append(f"{net.getName()} {shape.getTechLayer().getName()} "
                             f"{shape.xMin()} {shape.yMin()} {shape.xMax()} {shape.yMax()}")
    return lines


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


env = os.environ
platform = f"{env['FLOW_HOME']}/platforms/asap7"
scratch = env["ECO_ROUTE_SCRATCH"]
top = env["FLOW_ROUTE_TOP"]

# Read the kit and the DEF of the patched design
tech = Tech()
tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
for flavour in ("L", "SL", "R"):
    tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef")
for macro in ("fakeregfile_128x64", "fakeram_256x64"):
    tech.readLef(f"{platform}/lef/{macro}.lef")
design = Design(tech)
design.evalTclString(f"set_thread_count {env['FLOW_THREADS']}")
design.readDef(f"{scratch}/patched.def")
block = design.getBlock()
with open(f"{scratch}/nets.txt") as listing:
    names = set(listing.read().split())
say(f"read the DEF, {len(names)} nets to route")

# Hold every other net as special wiring with exactly its shapes, so that the router keeps it as it is.
# Note that a held clock net's non-default spacing is then no longer kept by the router, which spaces new
# wires from it by the layer's own rules.
held = 0
held_lines = []
routed = []
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    if net.getName() in names:
        if net.isSpecial() or net.getSWires():
            fail(f"net {net.getName()} to route has special wiring")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
        routed.append(net)
        continue
    lines = wire_shapes(net)
    held_lines += lines
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if shape.isVia():
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(swire, shape.getTechVia() or shape.getVia(), x, y, "NONE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                      shape.xMax(), shape.yMax(), "NONE")
        for layer, x1, y1, x2, y2 in patches(wire):
            odb.dbSBox.create(swire, layer, x1, y1, x2, y2, "NONE")
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1
if len(routed) != len(names):
    fail(f"{len(names) - len(routed)} listed nets are not in the design")
converted = digest(held_lines)
say(f"{held} nets held as special wiring with {len(held_lines)} shapes, digest {converted[:16]}")

# Route the remaining nets as the flow's global route does
design.evalTclString(f"set_routing_layers -signal M2-{top} -clock M4-{top}")
for entry in env["FLOW_ROUTE_ADJUSTMENTS"].split():
    layer, adjustment = entry.split(":")
    design.evalTclString(f"set_global_routing_layer_adjustment {layer} {adjustment}")
design.evalTclString(f"global_route -congestion_report_file {scratch}/congestion.rpt")
say("global route")

# Keep only what lies near the routed nets' guides, because the router otherwise works through every shape
# of the die in each pass. Shapes are kept or removed whole, and the route is checked below to stay clear
# of the window's edge, so every shape that a routed wire can meet is present.
window = Window(block, float(env.get("ECO_ROUTE_MARGIN", 1.5)))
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
kept = digest([line for net in block.getNets() if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
               for line in special_shapes(net)])
say(f"window of {100.0 * window.share():.1f}% of the die, {removed} instances and {boxes} special shapes "
    f"outside it removed")

design.evalTclString(f"detailed_route -output_drc {scratch}/drc.rpt "
                     f"-droute_end_iter {env.get('FLOW_DROUTE_ITERATIONS', 64)} -or_seed 1 -verbose 1")
violations = int(design.evalTclString("drt::detailed_route_num_drvs"))
say(f"detailed route, {violations} violations")

# Check the result: no violation, every routed net connected, held wiring untouched
opens = [net.getName() for net in routed if not connected(net)]
say(f"{len(routed) - len(opens)} of {len(routed)} routed nets connected")
for name in opens[:20]:
    print(f"eco_route: open net {name}", flush=True)
after = digest([line for net in block.getNets() if net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
                for line in special_shapes(net)])
say(f"held shapes in the window {'unchanged' if after == kept else 'CHANGED'} by the route")
clearance = int(float(env.get("ECO_ROUTE_CLEARANCE", 0.5)) * block.getDbUnitsPerMicron())
strays = 0
for net in routed:
    for line in wire_shapes(net):
        fields = line.split()
        if fields[1] == "via":
            x, y = int(fields[3]), int(fields[4])
            rect = odb.Rect(x - clearance, y - clearance, x + clearance, y + clearance)
        else:
            x1, y1, x2, y2 = (int(value) for value in fields[2:6])
            rect = odb.Rect(x1 - clearance, y1 - clearance, x2 + clearance, y2 + clearance)
        if not window.contains(rect):
            strays += 1
say(f"{strays} routed shapes nearer than {clearance / block.getDbUnitsPerMicron()} um to the window's edge")

# Write the routed nets' wires for the copy into the original database
routed_lines = []
with open(f"{scratch}/wires.txt", "w") as dump:
    for net in routed:
        if net.getWire() is None:
            continue
        dump.write("\n".join(decode(net)) + "\n")
        routed_lines += wire_shapes(net)
    for via in block.getVias():
        dump.write(f"A {via.getName()}" + "".join(
            f" {box.getTechLayer().getName()} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}"
            for box in via.getBoxes()) + "\n")
with open(f"{scratch}/result.txt", "w") as result:
    result.write(f"violations {violations}\nopens {len(opens)}\nrouted {len(routed)}\n"
                 f"held {held}\nheld_converted {converted}\nwindow_changed {int(after != kept)}\n"
                 f"strays {strays}\n"
                 f"routed_digest {digest(routed_lines)}\n")
say("wrote the routed wires")
