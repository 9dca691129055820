# Probe of run 024: does the router's checker hold its corner-to-corner rule against special wiring?
#
# Reads a routed database, optionally turns the named nets into special wiring with exactly their shapes
# (patches included), as the ECO's windowed route holds its nets, and runs the router's checker in a box.
#
#   openroad -python -no_splash -threads 4 runs/024-special-wiring-probe.py DB normal|special NETS "X1 Y1 X2 Y2" REPORT
#
# Run 024 read build/flow/6_final.odb of run 022 around the marker between _002436_ and net21868 at
# (139.374, 27.441) um: "normal" reports one Corner Spacing marker, "special net21868" reports none.

import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from wire_keep import shapes  # noqa: E402

database, mode, names, box, report = sys.argv[1:6]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
kit = block.getDataBase().getTech()


def items(wire):
    # The wire's shapes as the wire-keep check reads them, patches included, with layers and vias looked up
    found = []
    for shape in shapes(wire)[0]:
        if shape[0] == "via":
            via = kit.findVia(shape[1]) or block.findVia(shape[1])
            found.append(("via", via, shape[2], shape[3]))
        else:
            layer = kit.findLayer(shape[-5])
            found.append((layer, *shape[-4:]))
    return found


if mode == "special":
    for name in names.split(","):
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"probe: net {name} has no wire")
        held = items(net.getWire())
        swire = odb.dbSWire.create(net, "ROUTED")
        for item in held:
            if item[0] == "via":
                odb.dbSBox.create(swire, item[1], item[2], item[3], "NONE")
            else:
                odb.dbSBox.create(swire, *item, "NONE")
        odb.dbWire.destroy(net.getWire())
        net.setSpecial()
        print(f"probe: {name} held as special wiring with {len(held)} shapes", flush=True)
elif mode != "normal":
    sys.exit(f"probe: unknown mode {mode}")

design.evalTclString(f"drt::check_drc -box {{{box}}} -output_file {report} -marker_name probe")
with open(report) as listing:
    markers = [line.split(":", 1)[1].strip() for line in listing if line.startswith("violation type:")]
print(f"probe: {mode}: {len(markers)} markers in the box: {', '.join(markers) or 'none'}", flush=True)
