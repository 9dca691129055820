# TSU pin order file

import os
import re
import sys

import odb

SETTINGS = "flow/settings.mk"
EDGES = ("west", "north", "east", "south")
COLUMNS = ["edge", "index", "port", "direction", "layer", "position", "x_min", "y_min", "x_max", "y_max"]
LANES = 4


def fail(message):
    sys.exit(f"pin_order: FAIL {message}")


def load(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no block")
    return db


def settings():
    found = {}
    with open(SETTINGS) as handle:
        for line in handle:
            match = re.match(r"^(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                found[match.group(1)] = match.group(2)
    for name in ("SLOTS", "PIN_LAYER_WEST", "PIN_LAYER_NORTH", "PIN_LAYER_SOUTH"):
        if name not in found:
            fail(f"{SETTINGS} has no {name}")
    return found


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def plan(db):
    # Plan every pin from the edge rules. Only a new pin order is written this way, the floorplan reads the file.
    config = settings()
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    slots = int(config["SLOTS"])

    ports = {}
    for bterm in signal_bterms(block):
        match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
        ports.setdefault(match.group(1), {})[int(match.group(2) or 0)] = bterm

    def bits(name, low=0, count=1):
        if name not in ports:
            fail(f"no port {name}")
        found = []
        for index in range(low, low + count):
            if index not in ports[name]:
                fail(f"no bit {index} of {name}")
            found.append(ports[name][index])
        return found

    def whole(name):
        return bits(name, 0, len(ports.get(name, {})) or 1)

    # West edge: each lane's write and read bits together, lane 0 at the north end
    west = []
    for lane in range(LANES):
        group = []
        group += bits("arr_wr_valid", lane) + bits("arr_wr_ready", lane)
        group += bits("arr_wr_addr", 11 * lane, 11) + bits("arr_wr_data", 64 * lane, 64)
        group += bits("arr_rd_valid", lane) + bits("arr_rd_ready", lane) + bits("arr_rd_rvalid", lane)
        group += bits("arr_rd_addr", 11 * lane, 11) + bits("arr_rd_rdata", 64 * lane, 64)
        west.append(group)

    # North edge: one group per address stream, in slot order from west to east
    north = []
    for stream in range(slots):
        north.append(bits("as_valid", stream) + bits("as_ready", stream) + bits("as_addr", 32 * stream, 32))

    # South edge: command and done, the clocks and test pins in the middle, APB to the east
    south = [
        whole("cmd_valid") + whole("cmd_ready") + whole("cmd_data"),
        whole("done_valid") + whole("done_ready") + whole("done_data"),
        whole("scan_en") + whole("test_mode") + whole("scan_in")[:16] + whole("scan_out")[:16],
        whole("core_rst_n") + whole("clk_core"),
        whole("pclk") + whole("presetn"),
        whole("scan_in")[16:] + whole("scan_out")[16:],
        whole("apb_psel") + whole("apb_penable") + whole("apb_pwrite") + whole("apb_paddr") + whole("apb_pstrb"),
        whole("apb_pwdata") + whole("apb_prdata") + whole("apb_pready") + whole("apb_pslverr"),
    ]

    placed = set()
    for group in west + north + south:
        for bterm in group:
            if bterm.getName() in placed:
                fail(f"{bterm.getName()} is listed twice")
            placed.add(bterm.getName())
    left = sorted(name for name, members in ports.items() if any(b.getName() not in placed for b in members.values()))
    if left:
        fail(f"no edge for {', '.join(left)}")

    def spread(groups, edge, layer_name):
        # Pins sit on every step-th track, groups apart by a gap of a few steps, the whole set centred on the edge
        vertical = edge in ("north", "south")
        layer = tech.findLayer(layer_name)
        grid = block.findTrackGrid(layer)
        tracks = sorted(set(grid.getGridX() if vertical else grid.getGridY()))
        low = die.xMin() if vertical else die.yMin()
        high = die.xMax() if vertical else die.yMax()
        margin = int(4 * dbu)
        tracks = [t for t in tracks if low + margin <= t <= high - margin]
        count = sum(len(g) for g in groups)
        gap_steps = 6
        step = max(1, len(tracks) // (count + gap_steps * (len(groups) - 1)))
        used = count * step + gap_steps * step * (len(groups) - 1)
        if used > len(tracks):
            fail(f"{count} pins do not fit the {edge} edge on {layer_name}")
        index = (len(tracks) - used) // 2
        width = layer.getWidth()
        depth = int(0.192 * dbu)
        for group in groups:
            for bterm in group:
                position = tracks[index]
                index += step
                if edge == "west":
                    box = (die.xMin(), position - width // 2, die.xMin() + depth, position + width // 2)
                elif edge == "east":
                    box = (die.xMax() - depth, position - width // 2, die.xMax(), position + width // 2)
                elif edge == "south":
                    box = (position - width // 2, die.yMin(), position + width // 2, die.yMin() + depth)
                else:
                    box = (position - width // 2, die.yMax() - depth, position + width // 2, die.yMax())
                for pin in list(bterm.getBPins()):
                    odb.dbBPin_destroy(pin)
                pin = odb.dbBPin_create(bterm)
                odb.dbBox_create(pin, layer, *box)
                pin.setPlacementStatus("FIRM")
            index += gap_steps * step
        print(f"pin_order: planned {count} pins on the {edge} edge, {layer_name}, every {step} tracks")

    # West pins run from north to south, so reverse the tracks' order by reversing the groups and their bits
    spread([list(reversed(g)) for g in reversed(west)], "west", config["PIN_LAYER_WEST"])
    spread(north, "north", config["PIN_LAYER_NORTH"])
    spread(south, "south", config["PIN_LAYER_SOUTH"])


def edge_of(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return None


def um(value, dbu):
    return f"{value / dbu:.3f}"


def rows(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        pins = bterm.getBPins()
        if len(pins) != 1 or len(pins[0].getBoxes()) != 1:
            fail(f"{name} has {sum(len(p.getBoxes()) for p in pins)} pin boxes, and the pin order takes one")
        box = pins[0].getBoxes()[0]
        edge = edge_of(box, die)
        if edge is None:
            fail(f"{name} is not on an edge of the die")
        if edge in ("west", "east"):
            centre = box.yMin() + box.yMax()
        else:
            centre = box.xMin() + box.xMax()
        found.append({
            "edge": edge,
            "centre": centre,
            "port": name,
            "direction": bterm.getIoType().lower(),
            "layer": box.getTechLayer().getName(),
            "position": um(centre / 2, dbu),
            "x_min": um(box.xMin(), dbu),
            "y_min": um(box.yMin(), dbu),
            "x_max": um(box.xMax(), dbu),
            "y_max": um(box.yMax(), dbu),
        })
    found.sort(key=lambda row: (EDGES.index(row["edge"]), row["centre"], row["port"]))
    counts = {}
    for row in found:
        row["index"] = str(counts.get(row["edge"], 0))
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    return found, counts


def write(block, path):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    found, counts = rows(block)
    title = [
        "# TSU pin order, generated by scripts/pin_order.py from the block's database. Do not edit by hand.",
        "# Write it from a database: openroad -python -no_splash scripts/pin_order.py DATABASE flow/tsu_pin_order.csv",
        "# Plan it again from the edge rules and settings: openroad -python -no_splash scripts/pin_order.py --plan build/flow/2_2_macros.odb flow/tsu_pin_order.csv",
        f"# Die {um(die.dx(), dbu)} x {um(die.dy(), dbu)} um. Positions and boxes are in um from the die's lower-left corner.",
        "# The position is the pin's centre along its edge. The index counts from the south end of the west and east edges",
        "# and from the west end of the north and south edges.",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(title) + "\n")
        handle.write(",".join(COLUMNS) + "\n")
        for row in found:
            handle.write(",".join(row[column] for column in COLUMNS) + "\n")
    summary = ", ".join(f"{counts[edge]} {edge}" for edge in EDGES if edge in counts)
    print(f"pin_order: wrote {len(found)} pins to {path} ({summary})")


def main():
    args = sys.argv[1:]
    planning = bool(args) and args[0] == "--plan"
    if planning:
        args = args[1:]
    if len(args) != 2:
        sys.exit("pin_order: give DATABASE FILE, or --plan DATABASE FILE to plan the pins on the database's die first")
    source, target = args
    db = load(source)
    print(f"pin_order: reading {source}")
    if planning:
        plan(db)
    write(db.getChip().getBlock(), target)


if __name__ == "__main__":
    main()
