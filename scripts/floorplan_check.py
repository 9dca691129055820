# Floorplan and scan check

import os
import re
import sys

import odb

SETTINGS = "flow/settings.mk"
failures = []


def check(name, passed, detail):
    print(f"floorplan_check: {'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def settings():
    found = {}
    with open(SETTINGS) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    for name in ("FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "CORE_WIDTH_UM", "CORE_HEIGHT_UM", "PIN_CHANNEL_UM", "MACRO_HALO_UM", "ROUTE_TOP_LAYER", "SLOTS"):
        if name not in found:
            sys.exit(f"floorplan_check: {SETTINGS} has no {name}")
    return found


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"floorplan_check: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"floorplan_check: {path} holds no block")
    return db


def damage(source, target):
    # Turn one ring buffer away from its channel and move one array pin to the north edge
    db = load(source)
    block = db.getChip().getBlock()
    ring = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64")
    location = ring.getLocation()
    ring.setPlacementStatus("PLACED")
    ring.setOrient("R0" if ring.getOrient() == "MY" else "MY")
    ring.setLocation(*location)
    ring.setPlacementStatus("FIRM")
    pin = next(b for b in block.getBTerms() if b.getName().startswith("arr_wr_data"))
    die = block.getDieArea()
    odb.dbBPin_destroy(pin.getBPins()[0])
    moved = odb.dbBPin_create(pin)
    middle = (die.xMin() + die.xMax()) // 2
    odb.dbBox_create(moved, db.getTech().findLayer("M5"), middle, die.yMax() - 192, middle + 24, die.yMax())
    moved.setPlacementStatus("FIRM")
    odb.write_db(db, target)
    print(f"floorplan_check: damaged copy written to {target} ({ring.getName()} turned, {pin.getName()} moved north)")


def edge_of(bterm, die):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None, None
    box = pins[0].getBoxes()[0]
    if box.xMin() <= die.xMin():
        return "west", box
    if box.xMax() >= die.xMax():
        return "east", box
    if box.yMin() <= die.yMin():
        return "south", box
    if box.yMax() >= die.yMax():
        return "north", box
    return "inside", box


def wanted_edge(name):
    # Array lanes west, address streams north, everything else of the block's interface south
    if name.startswith("arr_"):
        return "west"
    if name.startswith("as_"):
        return "north"
    if re.match(r"^(cmd_|done_|apb_|scan_in\[|scan_out\[)", name) or name in ("clk_core", "pclk", "core_rst_n", "presetn", "scan_en", "test_mode"):
        return "south"
    return None


def index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def main():
    args = sys.argv[1:]
    if args and args[0] == "--damage":
        damage(args[1], args[2])
        return
    floorplan_path = None
    if len(args) == 3 and args[0] == "--floorplan":
        floorplan_path = args[1]
        args = args[2:]
    if len(args) != 1:
        sys.exit("floorplan_check: give the placed database, after --floorplan FLOORPLAN.odb if it lies elsewhere")
    placed_path = args[0]
    floorplan_path = floorplan_path or os.path.join(os.path.dirname(placed_path), "2_floorplan.odb")
    config = settings()
    slots = int(config["SLOTS"])
    db = load(placed_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    print(f"floorplan_check: {placed_path}, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um")

    # Utilization at the floorplan, from the synthesized cells with scan flops
    floorplan = load(floorplan_path).getChip().getBlock()
    area = 0
    for inst in floorplan.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "ENDCAP") or master.getName().startswith("TAPCELL"):
            continue
        area += master.getWidth() * master.getHeight()
    floorplan_core = floorplan.getCoreArea()
    utilization = area / (floorplan_core.dx() * floorplan_core.dy())
    target = float(config["FLOORPLAN_UTILIZATION"])
    print(f"floorplan_check: utilization {100 * utilization:.2f}% at the floorplan, {100 * target:.0f}% when the outline was fixed")

    # Outline fixed at RTL freeze
    width = float(config["CORE_WIDTH_UM"])
    height = float(config["CORE_HEIGHT_UM"])
    same = abs(core.dx() / dbu - width) < 0.001 and abs(core.dy() / dbu - height) < 0.001
    check("outline", same, f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, fixed at {width:.3f} x {height:.3f} um")

    # Aspect of the core
    aspect = core.dx() / core.dy()
    target = float(config["FLOORPLAN_ASPECT"])
    check("aspect", abs(aspect - target) <= 0.01, f"width over height {aspect:.3f}, target {target}")

    # Macros: count, orientation and the channels that their pins face
    rings = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"), key=lambda i: i.getBBox().xMin())
    caches = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x64"), key=lambda i: i.getBBox().xMin())
    check("macro count", len(rings) == slots and len(caches) == 4, f"{len(rings)} ring buffers, {len(caches)} caches")
    channel = float(config["PIN_CHANNEL_UM"]) * dbu
    rows = {}
    for inst in rings:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    check("ring rows", len(rows) == 2, f"{len(rows)} rows of ring buffers")
    for y, row in sorted(rows.items()):
        orients = [i.getOrient() for i in row]
        expected = ["MY" if n % 2 == 0 else "R0" for n in range(len(row))]
        check(f"ring row at {y / dbu:.2f} um", orients == expected, " ".join(orients))
        for left, right in zip(row[0::2], row[1::2]):
            gap = right.getBBox().xMin() - left.getBBox().xMax()
            check(f"pin channel {left.getName()} {right.getName()}", abs(gap - channel) <= 0.06 * dbu, f"{gap / dbu:.3f} um")
    columns = {}
    for inst in caches:
        columns.setdefault(inst.getBBox().xMin(), []).append(inst)
    column_list = [columns[x] for x in sorted(columns)]
    check("cache columns", len(column_list) == 2 and all(len(c) == 2 for c in column_list), f"{len(column_list)} columns")
    if len(column_list) == 2:
        west = [i.getOrient() for i in column_list[0]]
        east = [i.getOrient() for i in column_list[1]]
        check("cache orientation", all(o == "MY" for o in west) and all(o == "R0" for o in east), f"west {west}, east {east}")
        gap = column_list[1][0].getBBox().xMin() - column_list[0][0].getBBox().xMax()
        check("cache channel", abs(gap - channel) <= 0.06 * dbu, f"{gap / dbu:.3f} um")
    ring_east = max(i.getBBox().xMax() for i in rings)
    cache_west = min(i.getBBox().xMin() for i in caches)
    check("caches east of the rings", cache_west > ring_east, f"caches from {cache_west / dbu:.2f} um, rings to {ring_east / dbu:.2f} um")

    # Keep-outs: a halo on every macro, soft blockages at the pin mouths, no cell inside a halo
    halo = float(config["MACRO_HALO_UM"]) * dbu
    macros = rings + caches
    missing = [i.getName() for i in macros if i.getHalo() is None]
    check("macro halos", not missing, "present on every macro" if not missing else f"missing on {', '.join(missing)}")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    mouths = 0
    for inst in macros:
        box = inst.getBBox()
        pin_x = box.xMax() if inst.getOrient() == "MY" else box.xMin()
        for blockage in soft:
            area_box = blockage.getBBox()
            if area_box.yMin() <= box.yMin() and area_box.yMax() >= box.yMax() and min(abs(area_box.xMin() - pin_x), abs(area_box.xMax() - pin_x)) <= halo + 1:
                mouths += 1
                break
    check("pin mouth blockages", mouths == len(macros), f"{mouths} of {len(macros)} macros")
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
    legal = all((i.getLocation()[0] - core.xMin()) % 54 == 0 and (i.getLocation()[1] - core.yMin()) % 270 == 0 for i in cells)
    intruders = 0
    for inst in cells if legal else []:
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if box.xMin() < keep.xMax() + halo and keep.xMin() - halo < box.xMax() and box.yMin() < keep.yMax() + halo and keep.yMin() - halo < box.yMax():
                intruders += 1
                break
    if legal:
        check("halos clear", intruders == 0, f"{intruders} cells inside a macro halo")
    else:
        print("floorplan_check: SKIP halos clear: the cells are not legalized yet, so their overlap with the halos is judged after detailed placement")

    # Utilization of this database: cells, taps and macros over the core, without fill and decaps
    area = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() != "CORE_SPACER":
            area += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    print(f"floorplan_check: utilization {100 * area / (core.dx() * core.dy()):.2f}% in {placed_path} (cells, taps and macros)")

    # Pin edges and order
    sides = {}
    unknown = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        side, box = edge_of(bterm, die)
        name = bterm.getName()
        wanted = wanted_edge(name)
        if wanted is None:
            unknown.append(name)
            continue
        sides.setdefault(wanted, []).append((name, side, box))
    check("pin classes", not unknown, "every port has its edge" if not unknown else f"no edge for {', '.join(unknown[:5])}")
    for wanted, members in sorted(sides.items()):
        wrong = [name for name, side, _ in members if side != wanted]
        check(f"{wanted} pins", not wrong, f"{len(members)} pins" if not wrong else f"off the edge: {', '.join(wrong[:5])}")
    west = [(box.yMin(), name) for name, side, box in sides.get("west", []) if box is not None]
    lanes = [index(name) // (64 if "data" in name else 11 if "addr" in name else 1) for _, name in sorted(west, reverse=True)]
    check("lane grouping", lanes == sorted(lanes), "lanes in order from north to south, each lane's bits together")
    north = [(box.xMin(), name) for name, side, box in sides.get("north", []) if box is not None]
    streams = [index(name) // (32 if "addr" in name else 1) for _, name in sorted(north)]
    check("stream order", streams == sorted(streams), "streams in slot order from west to east")

    # Layers: signal pins and wires up to the top routing layer, the mesh on M8 and M9
    top = tech.findLayer(config["ROUTE_TOP_LAYER"]).getRoutingLevel()
    high = [b.getName() for b in block.getBTerms() for p in b.getBPins() for x in p.getBoxes()
            if b.getSigType() not in ("POWER", "GROUND") and x.getTechLayer().getRoutingLevel() > top]
    check("signal pin layers", not high, f"all on {config['ROUTE_TOP_LAYER']} or below" if not high else f"above: {', '.join(high[:5])}")
    wired = []
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if not box.isVia():
                        supply_layers.add(box.getTechLayer().getName())
        elif net.getSWires():
            wired.append(net.getName())
    check("signal special wires", not wired, "none" if not wired else ", ".join(wired[:5]))
    check("power mesh", {"M8", "M9"} <= supply_layers, f"supply straps on {' '.join(sorted(supply_layers))}")
    m8 = tech.findLayer("M8")
    m9 = tech.findLayer("M9")
    check("mesh directions", m8.getDirection() == "HORIZONTAL" and m9.getDirection() == "VERTICAL", "M8 horizontal, M9 vertical")

    # Scan: every flop is a scan flop, enabled by scan_en and stitched
    scan_enable = block.findBTerm("scan_en").getNet().getId()
    enable_nets = {}

    def from_scan_enable(net):
        # Follow the repair buffers of the scan enable tree back to the port
        start = net
        for _ in range(64):
            if net is None:
                return False
            if net.getId() in enable_nets:
                result = enable_nets[net.getId()]
                break
            if net.getId() == scan_enable:
                result = True
                break
            drivers = [i for i in net.getITerms() if i.isOutputSignal()]
            if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
                result = False
                break
            net = drivers[0].getInst().findITerm("A").getNet()
        else:
            result = False
        enable_nets[start.getId()] = result
        return result

    plain, unstitched, exempt, scan = [], 0, [], 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or not master.isSequential() or name.startswith("ICG"):
            continue
        if name.startswith("SDFH"):
            scan += 1
            if not from_scan_enable(inst.findITerm("SE").getNet()) or inst.findITerm("SI").getNet() is None:
                unstitched += 1
        elif name.startswith("DFFASR"):
            exempt.append(inst.getName())
        else:
            plain.append(inst.getName())
    check("scan flops", not plain, f"{scan} scan flops" if not plain else f"{len(plain)} plain flops, such as {plain[0]}")
    check("scan connections", unstitched == 0, f"{unstitched} scan flops without scan_en or a scan input")
    print(f"floorplan_check: note: {len(exempt)} reset synchronizer flops with an asynchronous clear have no scan twin: {', '.join(exempt)}")

    if failures:
        print(f"floorplan_check: FAILED {len(failures)} checks: {', '.join(failures)}")
        sys.exit(1)
    print("floorplan_check: all checks passed")


if __name__ == "__main__":
    main()
