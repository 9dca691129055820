# Probe of run 024: does the router's checker hold its corner-to-corner rule against special wiring?
#
# Reads a routed database, optionally turns the named nets into special wiring with exactly their shapes
# (patches included), as the ECO's windowed route holds its nets, and runs the router's checker in a box.
#
#   openroad -python -no_splash -threads 4 runs/024-special-wiring-probe.py DB normal|special NETS "X1 Y1 X2 Y2" REPORT
#
# Run 024 read build/flow/6_final.odb of run 022 around the marker between _002436_ and net21868 at
# (139.374, 27.441) um: "normal" reports one Corner Spacing marker, "special net21868" reports none.

import sys

import odb
from openroad import Design, Tech

database, mode, names, box, report = sys.argv[1:6]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()


def items(wire):
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape_item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape_item):
            shape = shape_item.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                found.append(("via", shape.getTechVia() or shape.getVia(), x, y))
            else:
                found.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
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
            x1, y1, x2, y2 = (wire.getData(first + step) for step in range(4))
            found.append((decoder.getLayer(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))


if mode == "special":
    for name in names.split(","):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"probe: net {name} has no wire")
        shapes = items(net.getWire())
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in shapes:
            if item[0] == "via":
                odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
            else:
                odb.dbSBox.create(swire, *item, "NONE")
        odb.dbWire.destroy(net.getWire())
        net.setSpecial()
        print(f"probe: {name} held as special wiring with {len(shapes)} shapes", flush=True)
elif mode != "normal":
    sys.exit(f"probe: unknown mode {mode}")

design.evalTclString(f"drt::check_drc -box {{{box}}} -output_file {report} -marker_name probe")
with open(report) as listing:
    markers = [line.split(":", 1)[1].strip() for line in listing if line.startswith("violation type:")]
print(f"probe: {mode}: {len(markers)} markers in the box: {', '.join(markers) or 'none'}", flush=True)
