#!/usr/bin/env python3
# Routed wires kept through the ECO stages
#
# Usage: openroad -python scripts/wire_keep.py ROUTED.odb FINAL.odb [NETS.txt ...]
#
# Every signal net of the routed database that no ECO step listed as routed again must have the same wire in
# the final database, opcode for opcode, the router's patches included. The listed nets may differ. A
# session that extracts parasitics and then writes its database drops the patches of every net, which this
# check shows as thousands of changed nets and a patch count that falls.
#
# Every signal net of the final database with two pins or more must have a wire. A net that an ECO step
# made is not in the routed database, so the comparison alone passes over it when a round leaves it open.

import os
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"wire_keep: FAIL {message}", flush=True)
    sys.exit(1)


def shapes(wire):
    # The wire's shapes, in no order: segments by layer and corners, vias by name and origin, and the
    # router's patches, which the path iterator skips, placed from the point before each. The encoding is not
    # compared, since extraction orders a net's paths anew without changing a shape.
    found = []
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.append(("via", via.getName(), *shape.getViaXY()))
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    codes = odb.dbWireDecoder
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    point = None
    patches = 0
    while True:
        opcode = decoder.next()
        if opcode == codes.END_DECODE:
            break
        if opcode == codes.POINT:
            point = decoder.getPoint()
        elif opcode == codes.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == codes.RECT:
            first = decoder.getJunctionId()
            x1, y1, x2, y2 = (wire.getData(first + step) for step in range(4))
            found.append(("patch", decoder.getLayer().getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            patches += 1
    return tuple(sorted(found)), patches


def wires(path):
    # Each routed signal net's decoded wire, and the number of patches in all of them
    if not os.path.isfile(path):
        fail(f"no database {path}")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    found = {}
    patches = 0
    opens = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        wire = net.getWire()
        if wire is None:
            if len(net.getITerms()) + len(net.getBTerms()) >= 2:
                opens.append(net.getName())
            continue
        found[net.getName()], count = shapes(wire)
        patches += count
    return found, patches, opens


def main():
    if len(sys.argv) < 3:
        fail("give the routed and the final database")
    routed_path, final_path = sys.argv[1], sys.argv[2]
    listed = set()
    for path in sys.argv[3:]:
        if not os.path.isfile(path):
            fail(f"no net list {path}")
        with open(path) as handle:
            listed.update(handle.read().split())
    routed, routed_patches, _ = wires(routed_path)
    final, final_patches, opens = wires(final_path)
    print(f"wire_keep: {len(routed)} routed nets with {routed_patches} patches in {routed_path}, "
          f"{len(final)} with {final_patches} in {final_path}, {len(listed)} nets listed as routed again")
    if opens:
        fail(f"{len(opens)} signal nets with two pins or more have no wire in {final_path}, "
             f"{', '.join(sorted(opens)[:5])} first")
    changed = []
    for name, words in routed.items():
        if name in listed:
            continue
        if final.get(name) != words:
            changed.append(name)
    if changed:
        fail(f"{len(changed)} nets that no step listed have another wire in {final_path}, "
             f"{', '.join(sorted(changed)[:5])} first")
    print("wire_keep: PASS every unlisted net keeps its routed wire, and every signal net has a wire")


if __name__ == "__main__":
    main()
