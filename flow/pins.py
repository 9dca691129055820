# TSU pin placement

import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
slots = int(os.environ["FLOW_SLOTS"])
lanes = 4

ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    match = re.fullmatch(r"(\w+?)(?:\[(\d+)\])?", bterm.getName())
    ports.setdefault(match.group(1), {})[int(match.group(2) or 0)] = bterm


def bits(name, low=0, count=1):
    if name not in ports:
        sys.exit(f"pins: no port {name}")
    found = []
    for index in range(low, low + count):
        if index not in ports[name]:
            sys.exit(f"pins: no bit {index} of {name}")
        found.append(ports[name][index])
    return found


def whole(name):
    return bits(name, 0, len(ports.get(name, {})) or 1)


# West edge: each lane's write and read bits together, lane 0 at the north end
west = []
for lane in range(lanes):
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
            sys.exit(f"pins: {bterm.getName()} is listed twice")
        placed.add(bterm.getName())
left = sorted(name for name, members in ports.items() if any(b.getName() not in placed for b in members.values()))
if left:
    sys.exit(f"pins: no edge for {', '.join(left)}")


def track_grid(layer_name, vertical):
    layer = tech.findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    if vertical:
        return sorted(set(grid.getGridX()))
    return sorted(set(grid.getGridY()))


def spread(groups, edge, layer_name):
    # Pins sit on every step-th track, groups apart by a gap of a few steps, the whole set centred on the edge
    vertical = edge in ("north", "south")
    tracks = track_grid(layer_name, vertical)
    low = die.xMin() if vertical else die.yMin()
    high = die.xMax() if vertical else die.yMax()
    margin = int(4 * dbu)
    tracks = [t for t in tracks if low + margin <= t <= high - margin]
    count = sum(len(g) for g in groups)
    gap_steps = 6
    step = max(1, len(tracks) // (count + gap_steps * (len(groups) - 1)))
    used = count * step + gap_steps * step * (len(groups) - 1)
    if used > len(tracks):
        sys.exit(f"pins: {count} pins do not fit the {edge} edge on {layer_name}")
    index = (len(tracks) - used) // 2
    layer = tech.findLayer(layer_name)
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
    print(f"pins: {count} on the {edge} edge, {layer_name}, every {step} tracks")


# West pins run from north to south, so reverse the tracks' order by reversing the groups and their bits
spread([list(reversed(g)) for g in reversed(west)], "west", os.environ["FLOW_PIN_LAYER_WEST"])
spread(north, "north", os.environ["FLOW_PIN_LAYER_NORTH"])
spread(south, "south", os.environ["FLOW_PIN_LAYER_SOUTH"])

odb.write_db(db, target)
