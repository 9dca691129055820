# TSU pin placement

import csv
import os
import sys

import odb

COLUMNS = ["edge", "index", "port", "direction", "layer", "position", "x_min", "y_min", "x_max", "y_max"]

source, target = sys.argv[1:3]
order_path = sys.argv[3] if len(sys.argv) > 3 else os.path.join(os.path.dirname(os.path.abspath(__file__)), "tsu_pin_order.csv")
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
edge_layers = {
    "west": os.environ["FLOW_PIN_LAYER_WEST"],
    "north": os.environ["FLOW_PIN_LAYER_NORTH"],
    "south": os.environ["FLOW_PIN_LAYER_SOUTH"],
}

# Read the committed pin order
if not os.path.isfile(order_path):
    sys.exit(f"pins: cannot read the pin order {order_path}")
with open(order_path) as handle:
    numbered = [(number, line) for number, line in enumerate(handle, start=1) if line.strip() and not line.startswith("#")]
reader = csv.DictReader(line for _, line in numbered)
rows = list(reader)
if reader.fieldnames != COLUMNS:
    sys.exit(f"pins: {order_path} has the columns {reader.fieldnames}, expected {COLUMNS}")
print(f"pins: {len(rows)} rows in {order_path}")

ports = {b.getName(): b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")}
errors = []
tracks = {}
seen = set()
edges = {}
for (line, _), row in zip(numbered[1:], rows):
    name = row["port"]
    edge = row["edge"]
    where = f"line {line} ({name})"
    if name not in ports:
        errors.append(f"{where} names no port of the block")
        continue
    if name in seen:
        errors.append(f"{where} repeats a port")
        continue
    seen.add(name)
    direction = ports[name].getIoType().lower()
    if row["direction"] != direction:
        errors.append(f"{where} gives the direction {row['direction']}, the port is {direction}")
    if edge not in edge_layers:
        errors.append(f"{where} is on the {edge} edge, which takes no pins")
        continue
    if row["layer"] != edge_layers[edge]:
        errors.append(f"{where} is on {row['layer']}, the {edge} edge's pins are on {edge_layers[edge]}")
        continue
    layer = tech.findLayer(row["layer"])
    try:
        box = [round(float(row[column]) * dbu) for column in ("x_min", "y_min", "x_max", "y_max")]
        position = float(row["position"]) * dbu
        index = int(row["index"])
    except ValueError:
        errors.append(f"{where} has a value that is not a number")
        continue

    # Hold the box to its edge and its centre to the layer's tracks
    touches = {
        "west": box[0] == die.xMin(),
        "south": box[1] == die.yMin(),
        "north": box[3] == die.yMax(),
    }[edge]
    inside = die.xMin() <= box[0] < box[2] <= die.xMax() and die.yMin() <= box[1] < box[3] <= die.yMax()
    if not touches or not inside:
        errors.append(f"{where} box {row['x_min']} {row['y_min']} {row['x_max']} {row['y_max']} is not on the {edge} edge of the die")
        continue
    along_y = edge == "west"
    centre = (box[1] + box[3]) if along_y else (box[0] + box[2])
    if (layer, along_y) not in tracks:
        grid = block.findTrackGrid(layer)
        tracks[layer, along_y] = set(grid.getGridY() if along_y else grid.getGridX()) if grid else set()
    if centre % 2 or centre // 2 not in tracks[layer, along_y]:
        errors.append(f"{where} at {centre / 2 / dbu:.4f} um is off the {row['layer']} tracks")
        continue
    if abs(position - centre / 2) > 0.5:
        errors.append(f"{where} gives the position {row['position']}, its box is centred at {centre / 2 / dbu:.4f} um")
        continue
    edges.setdefault(edge, []).append((centre, index, name, layer, box))

# Check that every port has a row
missing = sorted(set(ports) - seen)
if missing:
    errors.append(f"{len(missing)} ports have no row, such as {', '.join(missing[:5])}")

# Check the indices along each edge, one pin per track. A rejected row shifts the indices after it, so they
# are judged only when every row passed.
for edge, members in edges.items() if not errors else []:
    members.sort()
    for expected, (centre, index, name, _, _) in enumerate(members):
        if index != expected:
            errors.append(f"{name} has the index {index} on the {edge} edge, its position makes it {expected}")
            break
    for first, second in zip(members, members[1:]):
        if first[0] == second[0]:
            errors.append(f"{first[2]} and {second[2]} share a track on the {edge} edge")

if errors:
    for error in errors[:20]:
        print(f"pins: ERROR {error}")
    sys.exit(f"pins: {len(errors)} errors in {order_path}, no pins placed")

# Place every pin as its row gives it
for edge in edge_layers:
    members = edges.get(edge, [])
    for _, _, name, layer, box in members:
        bterm = ports[name]
        for pin in list(bterm.getBPins()):
            odb.dbBPin_destroy(pin)
        pin = odb.dbBPin_create(bterm)
        odb.dbBox_create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    if members:
        print(f"pins: {len(members)} on the {edge} edge, {edge_layers[edge]}")

odb.write_db(db, target)
