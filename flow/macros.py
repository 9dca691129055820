# TSU macro placement

import os
import re
import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return int(round(value * dbu))


def setting(name):
    return float(os.environ[name])


def index_of(inst):
    found = re.findall(r"\[(\d+)\\?\]", inst.getName())
    if not found:
        sys.exit(f"macros: no index in the name of {inst.getName()}")
    return int(found[0])


west_band = setting("FLOW_WEST_BAND")
group_gap = setting("FLOW_GROUP_GAP")
pin_channel = setting("FLOW_PIN_CHANNEL")
street = setting("FLOW_STREET")
halo = setting("FLOW_MACRO_HALO")
mouth = setting("FLOW_PIN_MOUTH")

# Find the macros by master
rings = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"), key=index_of)
caches = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram_256x64"), key=index_of)
others = [i for i in block.getInsts() if i.getMaster().isBlock() and i not in rings and i not in caches]
print(f"macros: {len(rings)} ring buffers, {len(caches)} caches")
if len(rings) < 2 or len(rings) % 2 or len(caches) != 4 or others:
    sys.exit("macros: expected an even number of ring buffers, four caches and no other macro")

core = block.getCoreArea()
core_x0, core_y0 = core.xMin() / dbu, core.yMin() / dbu
core_x1, core_y1 = core.xMax() / dbu, core.yMax() / dbu
site_width = 0.054
# Macro origins on a 2.16 um grid keep the rows whole and the M4 pins on their tracks
row_grid = 2.16


def snap(value, grid):
    return round(value / grid) * grid


def snap_up(value, grid):
    return -(-round(value * 1000) // round(grid * 1000)) * grid


ring_width = rings[0].getMaster().getWidth() / dbu
ring_height = rings[0].getMaster().getHeight() / dbu
cache_width = caches[0].getMaster().getWidth() / dbu
cache_height = caches[0].getMaster().getHeight() / dbu
placed = []


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(um(x), um(y))
    inst.setPlacementStatus("FIRM")
    placed.append(inst)
    print(f"macros: {inst.getName()} at ({x:.3f}, {y:.3f}) {orient}")


# Ring buffer rows either side of the street, centred on the core
middle = (core_y0 + core_y1) / 2
north_y = snap(middle + street / 2, row_grid)
south_y = snap(middle - street / 2 - ring_height, row_grid)
ring_x0 = snap(core_x0 + west_band + group_gap, site_width)
channel_step = snap_up(ring_width + pin_channel, site_width)
pair_width = snap_up(channel_step + ring_width, site_width)
per_row = len(rings) // 2
for row, y in enumerate((north_y, south_y)):
    for position in range(per_row):
        inst = rings[row * per_row + position]
        pair, side = divmod(position, 2)
        x = ring_x0 + pair * pair_width
        if side == 0:
            place(inst, x, y, "MY")
        else:
            place(inst, x + channel_step, y, "R0")
pairs = (per_row + 1) // 2
ring_x1 = ring_x0 + pairs * pair_width
# A buffer without a partner still gets a whole pin channel in front of it
if per_row % 2:
    ring_x1 -= pair_width - channel_step

# Caches as two columns of two, the west column mirrored, level with the ring rows
cache_x0 = snap_up(ring_x1 + group_gap, site_width)
cache_x1 = snap_up(cache_x0 + cache_width + pin_channel, site_width)
cache_north_y = north_y
cache_south_y = snap(south_y + ring_height - cache_height, row_grid)
place(caches[0], cache_x0, cache_north_y, "MY")
place(caches[1], cache_x0, cache_south_y, "MY")
place(caches[2], cache_x1, cache_north_y, "R0")
place(caches[3], cache_x1, cache_south_y, "R0")

# Halos, and soft blockages over the pin mouths so that only the ports' own logic lands there
for inst in placed:
    odb.dbBox_create(inst, um(halo), um(halo), um(halo), um(halo))
    box = inst.getBBox()
    if inst.getOrient() == "MY":
        x0, x1 = box.xMax() + um(halo), box.xMax() + um(halo + mouth)
    else:
        x0, x1 = box.xMin() - um(halo + mouth), box.xMin() - um(halo)
    blockage = odb.dbBlockage_create(block, x0, box.yMin(), x1, box.yMax())
    blockage.setSoft()

# Check inside the core, on the grid and apart
errors = []
for inst in placed:
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        errors.append(f"{inst.getName()} leaves the core")
    if (box.xMin() - core.xMin()) % um(site_width) or (box.yMin() - core.yMin()) % um(0.27):
        errors.append(f"{inst.getName()} is off the site grid")
for first in range(len(placed)):
    for second in range(first + 1, len(placed)):
        a, b = placed[first].getBBox(), placed[second].getBBox()
        if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
            errors.append(f"{placed[first].getName()} overlaps {placed[second].getName()}")
for error in errors:
    print(f"macros: ERROR {error}")
if errors:
    sys.exit(1)
spare = core_x1 - (cache_x1 + cache_width)
print(f"macros: ring block {ring_x0:.2f} to {ring_x1:.2f} um, caches to {cache_x1 + cache_width:.2f} um, {spare:.1f} um spare east")

odb.write_db(db, target)
