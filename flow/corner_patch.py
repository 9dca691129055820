# TSU corner spacing repair on a routed database
#
# The ECO windows route their nets with every other net held as special wiring, and the router's checker
# does not apply LEF58_CORNERSPACING against special wiring (run 024), so a window can end at zero
# violations with wire ends on adjacent tracks whose convex corners lie under the layer's 20 nm. This step
# finds those markers with the router's own checker on the routed database, where every net is a normal
# net, and clears each by a patch that extends one of the two wire ends along its track past the other's,
# so that the two ends run side by side at the track spacing instead of meeting corner to corner. The patch
# goes on the net that an ECO step routed where there is one, so that the detailed route's nets keep their
# wires; where the checker then finds a marker at a patch, the patch is moved to the other net's end.
#
#   openroad -python -no_splash flow/corner_patch.py run DB OUT WORK ROUTED_LISTS...     (the whole step)
#   openroad -python -no_splash flow/corner_patch.py find DB X1,Y1,X2,Y2 REPORT          (one tile, in um)
#   openroad -python -no_splash flow/corner_patch.py patch DB OUT PATCHES MARKERS... -- ROUTED_LISTS...
#
# run checks the die in tiles, CORNER_JOBS sessions at a time, patches every corner spacing marker between
# two nets, and checks again the tiles where a patch was placed or changed. A marker that a patch leaves, or
# a new marker of any kind at a patch, moves that patch to the other net's end in the next pass, and where
# that fails as well the patch is dropped and the marker stays as the route left it, for at most
# CORNER_PASSES passes. It fails where a patch still leaves its marker or makes a new one, and otherwise writes
# OUT, reporting the markers left unrepaired, with OUT's name and _routed.txt listing the patched nets for the
# check that every other net keeps its wire.

import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from wire_keep import shapes  # noqa: E402

started = time.time()


def say(message):
    print(f"corner_patch: {message} ({time.time() - started:.0f} s)", flush=True)


def fail(message):
    print(f"corner_patch: FAIL {message}", flush=True)
    sys.exit(1)


def overlaps(a, b, bloat=0):
    return a[0] - bloat <= b[2] and b[0] - bloat <= a[2] and a[1] - bloat <= b[3] and b[1] - bloat <= a[3]


def find(database, tile, report):
    # Keep only what lies near the tile, because the checker otherwise builds the whole die, and check it
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()
    margin = int(float(os.environ.get("CORNER_MARGIN_UM", 2.0)) * unit)
    x1, y1, x2, y2 = (int(round(float(value) * unit)) for value in tile.split(","))
    keep = (x1 - margin, y1 - margin, x2 + margin, y2 + margin)
    removed = 0
    for inst in list(block.getInsts()):
        box = inst.getBBox()
        if inst.getMaster().getName().startswith("FILLER") \
                or not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()), keep):
            odb.dbInst.destroy(inst)
            removed += 1
    for net in block.getNets():
        net.clearGuides()
        for swire in net.getSWires():
            for sbox in list(swire.getWires()):
                if not overlaps((sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()), keep):
                    odb.dbSBox.destroy(sbox)
    say(f"tile {tile}: {removed} instances outside it and fillers removed")
    top = os.environ.get("FLOW_ROUTE_TOP", "M7")
    design.evalTclString(f"set_routing_layers -signal M2-{top} -clock M4-{top}")
    design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} "
                         f"-output_file {report}.tmp -marker_name corner")
    os.replace(f"{report}.tmp", report)
    say(f"tile {tile}: {len(read_markers(report))} markers")


def read_markers(report):
    # Each marker as (type, layer, (x1, y1, x2, y2) in um, [net names])
    markers = []
    kind = layer = None
    nets = []
    with open(report) as lines:
        for line in lines:
            fields = line.split()
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
                nets = []
            elif fields[:1] == ["srcs:"]:
                nets = [source.partition(":")[2] for source in fields[1:] if source.startswith("net:")]
            elif fields[:1] == ["bbox"]:
                numbers = [float(value) for value in
                           line.split("=", 1)[1].replace("(", " ").replace(")", " ").replace(",", " ").replace("-", " ")
                           .split()[:4]]
                layer = fields[-1]
                markers.append((kind, layer, tuple(numbers), nets))
    return markers


def rectangles(block, net, layer_name):
    # The net's rectangles on one layer: segments, the router's patches and the vias' boxes
    kit = block.getDataBase().getTech()
    found = []
    wire = net.getWire()
    if wire is None:
        return found
    for item in shapes(wire)[0]:
        if item[0] == "via":
            via = kit.findVia(item[1]) or block.findVia(item[1])
            for box in via.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and layer.getName() == layer_name:
                    found.append((box.xMin() + item[2], box.yMin() + item[3], box.xMax() + item[2], box.yMax() + item[3]))
        elif item[-5] == layer_name:
            found.append(tuple(item[-4:]))
    return found


def gaps(a, b):
    # The gaps between two rectangles along x and y, each positive where they do not overlap that way
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


def extension(own, others, horizontal, overlap):
    # A patch that extends the end of own along its track until it runs beside each of others, the other net's
    # rectangles beyond that end, by overlap
    if horizontal:
        if own[2] <= others[0][0]:
            return (own[2] - (own[3] - own[1]), own[1], max(other[0] for other in others) + overlap, own[3])
        return (min(other[2] for other in others) - overlap, own[1], own[0] + (own[3] - own[1]), own[3])
    if own[3] <= others[0][1]:
        return (own[0], own[3] - (own[2] - own[0]), own[2], max(other[1] for other in others) + overlap)
    return (own[0], min(other[3] for other in others) - overlap, own[2], own[1] + (own[2] - own[0]))


def beyond(own, other, rects, marker, horizontal):
    # The other net's rectangles at the marker that lie beside own's track and beyond own's end on other's side:
    # other itself, and for instance a via's enclosure above a short patch of the router's, whose corner would
    # stay if the extension ran past other alone
    found = [other]
    for rect in rects:
        if rect == other or not overlaps(rect, marker, 1):
            continue
        if horizontal:
            across = rect[1] < own[3] and own[1] < rect[3]
            side = own[2] <= rect[0] if own[2] <= other[0] else rect[2] <= own[0]
        else:
            across = rect[0] < own[2] and own[0] < rect[2]
            side = own[3] <= rect[1] if own[3] <= other[1] else rect[3] <= own[1]
        if not across and side:
            found.append(rect)
    return found


def add_patch(block, net, layer_name, rect):
    # Append the patch to the net's wire as the router writes its own: a path of one point with a rectangle
    # offset from it
    layer = block.getDataBase().getTech().findLayer(layer_name)
    x, y = (rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2
    encoder = odb.dbWireEncoder()
    encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x, y)
    encoder.addRect(rect[0] - x, rect[1] - y, rect[2] - x, rect[3] - y)
    encoder.end()


def patch(database, out, patches_path, marker_paths, routed_paths, choices_path):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    kit = block.getDataBase().getTech()
    unit = block.getDbUnitsPerMicron()
    overlap = int(round(float(os.environ.get("CORNER_OVERLAP_NM", 4)) * unit / 1000))
    routed = set()
    for path in routed_paths:
        with open(path) as listing:
            routed.update(listing.read().split())
    choices = {}
    if choices_path and os.path.exists(choices_path):
        with open(choices_path) as listing:
            for line in listing:
                if line.strip():
                    key, _, choice = line.strip().rpartition(" ")
                    choices[key] = choice
    markers = []
    for path in marker_paths:
        markers += read_markers(path)
    kinds = {}
    for marker in markers:
        kinds[marker[0]] = kinds.get(marker[0], 0) + 1
    say(f"{len(markers)} markers: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    markers = [marker for marker in markers if pair(marker)]
    say(f"{len(markers)} of them are corner spacing markers between two nets, which this step repairs")

    # Patch each marker once, where several tiles report it
    done = set()
    lines = []
    for kind, layer_name, box, nets in markers:
        key = marker_key((kind, layer_name, box, nets))
        if key in done:
            continue
        done.add(key)
        if choices.get(key) == "drop":
            continue
        marker = tuple(int(round(value * unit)) for value in box)
        rects = [rectangles(block, block.findNet(name), layer_name) for name in nets]
        best = None
        for a in rects[0]:
            for b in rects[1]:
                gx, gy = gaps(a, b)
                if gx >= 0 and gy >= 0 and overlaps(a, marker, 1) and overlaps(b, marker, 1):
                    distance = gx * gx + gy * gy
                    if best is None or distance < best[0]:
                        best = (distance, a, b)
        if best is None:
            fail(f"no pair of corners found at the marker {key} between {nets[0]} and {nets[1]}")
        _, a, b = best

        # The net that an ECO step routed takes the patch, unless an earlier pass found a marker at it there
        first = 0 if nets[0] in routed or nets[1] not in routed else 1
        if choices.get(key) == "flip":
            first = 1 - first
        own, other = (a, b) if first == 0 else (b, a)
        horizontal = kit.findLayer(layer_name).getDirection() == "HORIZONTAL"
        rect = extension(own, beyond(own, other, rects[1 - first], marker, horizontal), horizontal, overlap)
        if rect[0] >= rect[2] or rect[1] >= rect[3]:
            fail(f"the patch for the marker at {key} is empty: {rect}")
        add_patch(block, block.findNet(nets[first]), layer_name, rect)
        lines.append(f"{key} {nets[first]} {layer_name} {' '.join(str(value) for value in rect)}")
    design.writeDb(out)
    with open(patches_path, "w") as listing:
        listing.write("".join(line + "\n" for line in lines))
    say(f"{len(lines)} patches on {len({line.split()[KEY_FIELDS] for line in lines})} nets, wrote {out}")


def pair(marker):
    # A corner spacing marker between the wires of two nets, the kind that the ECO windows leave. The checker
    # also reports markers within one net's own shapes, and other kinds, on this database; those are left
    # alone and only held to their count.
    return marker[0] == "Corner Spacing" and len(marker[3]) == 2


# A marker's key has KEY_FIELDS words: its layer, its box in um, its kind and its nets. Markers of other kinds
# often share a corner marker's box, so the box alone does not tell them apart.
KEY_FIELDS = 7


def marker_key(marker):
    kind, layer, box, nets = marker
    return (f"{layer} {box[0]:.4f} {box[1]:.4f} {box[2]:.4f} {box[3]:.4f} {kind.replace(' ', '_')} "
            f"{','.join(sorted(nets)) or '-'}")


def find_tiles(database, tiles, folder):
    # Check each tile in a session of its own, several at a time, and return every marker by its key
    os.makedirs(folder, exist_ok=True)
    threads = os.environ.get("CORNER_THREADS", "2")
    jobs = int(os.environ.get("CORNER_JOBS", "4"))

    def one(index):
        tile = ",".join(f"{value:.3f}" for value in tiles[index])
        log = f"{folder}/tile{index}.log"
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-python", "-no_splash", "-threads", threads, os.path.abspath(__file__),
                                     "find", database, tile, f"{folder}/tile{index}.rpt"],
                                    stdout=output, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(f"{folder}/tile{index}.rpt"):
            fail(f"the check of tile {index} ({tile}) failed, see {log}")
        return index

    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for index in pool.map(one, sorted(tiles)):
            pass
    found = {}
    for index in tiles:
        for marker in read_markers(f"{folder}/tile{index}.rpt"):
            found[marker_key(marker)] = marker
    return found


def count(markers):
    kinds = {}
    for marker in markers.values():
        kinds[marker[0]] = kinds.get(marker[0], 0) + 1
    return ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items())) or "none"


def run(database, out, work, routed_paths):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(os.environ.get("CORNER_TILES_X", 4))
    rows = int(os.environ.get("CORNER_TILES_Y", 4))
    width = (die.xMax() - die.xMin()) / unit / columns
    height = (die.yMax() - die.yMin()) / unit / rows
    tiles = {row * columns + column: (die.xMin() / unit + column * width, die.yMin() / unit + row * height,
                                      die.xMin() / unit + (column + 1) * width, die.yMin() / unit + (row + 1) * height)
             for row in range(rows) for column in range(columns)}
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    before = find_tiles(database, tiles, f"{work}/check0")
    say(f"{len(tiles)} tiles checked: {count(before)}")
    corners = {key: marker for key, marker in before.items() if pair(marker)}
    say(f"{len(corners)} corner spacing markers between two nets")
    if not corners:
        shutil.copyfile(database, out)
        open(out.replace(".odb", "_routed.txt"), "w").close()
        say(f"no corner spacing marker, {out} is a copy of {database}")
        return
    with open(f"{work}/markers.rpt", "w") as listing:
        for key, marker in sorted(corners.items()):
            listing.write(f"violation type: {marker[0]}\n\tsrcs: {' '.join('net:' + name for name in marker[3])}\n"
                          f"\tbbox = ({marker[2][0]:.4f}, {marker[2][1]:.4f}) - ({marker[2][2]:.4f}, {marker[2][3]:.4f}) "
                          f"on Layer {marker[1]}\n")
    # Each marker's patch goes first on the routed net (first), then on the other net (flip), and where both
    # leave the marker or make a new one it is dropped (drop), so that the marker stays as the route left it
    choices = {key: "first" for key in corners}
    order = {"first": "flip", "flip": "drop"}
    passes = int(os.environ.get("CORNER_PASSES", 4))
    current = dict(before)
    changed = set(corners)
    previous = []
    for number in range(1, passes + 1):
        with open(f"{work}/choices{number}.txt", "w") as listing:
            listing.write("".join(f"{key} {choice}\n" for key, choice in sorted(choices.items())))
        patched = f"{work}/patched.odb"
        log = f"{work}/patch{number}.log"
        with open(log, "w") as output:
            status = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", os.path.abspath(__file__),
                                     "patch", database, patched, f"{work}/patches{number}.txt", f"{work}/markers.rpt", "--",
                                     *routed_paths], stdout=output, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, CORNER_CHOICES=f"{work}/choices{number}.txt")).returncode
        if status != 0:
            fail(f"pass {number}: the patch session failed, see {log}")
        patches = []
        with open(f"{work}/patches{number}.txt") as listing:
            for line in listing:
                fields = line.split()
                patches.append((" ".join(fields[:KEY_FIELDS]), fields[KEY_FIELDS], fields[KEY_FIELDS + 1],
                                tuple(int(value) for value in fields[KEY_FIELDS + 2:KEY_FIELDS + 6])))

        # Check again each tile that holds a patch placed, moved or dropped in this pass. The checker's result
        # in a tile depends only on the shapes there, so the other tiles keep their last result.
        moved = [rect for key, _, _, rect in patches + previous if key in changed]
        touched = {index for index, tile in tiles.items() for rect in moved
                   if overlaps(tuple(int(round(value * unit)) for value in tile), rect)}
        after = find_tiles(patched, {index: tiles[index] for index in touched}, f"{work}/check{number}")

        def within(marker):
            box = tuple(int(round(value * unit)) for value in marker[2])
            return any(overlaps(tuple(int(round(value * unit)) for value in tiles[index]), box) for index in touched)

        current = {key: marker for key, marker in current.items() if not within(marker)}
        current.update(after)
        left = {key: marker for key, marker in current.items() if key in corners and choices[key] != "drop"}
        new = {key: marker for key, marker in current.items() if key not in before}
        dropped = sorted(key for key, choice in choices.items() if choice == "drop")
        say(f"pass {number}: {len(patches)} patches, {len(dropped)} markers without one, {len(touched)} tiles checked "
            f"again: {count(current)}; {len(left)} corner spacing markers left at a patch, {len(new)} new markers "
            f"({count(new)})")
        if not left and not new:
            shutil.move(patched, out)
            with open(out.replace(".odb", "_routed.txt"), "w") as listing:
                listing.write("".join(f"{name}\n" for name in sorted({patch[1] for patch in patches})))
            unrepaired = sum(1 for key in current if key in corners)
            say(f"wrote {out}: {len(corners) - unrepaired} of {len(corners)} corner spacing markers between two nets "
                f"cleared by {len(patches)} patches on {len({patch[1] for patch in patches})} nets, {unrepaired} left "
                f"unrepaired where neither net's patch cleared it without a new marker: {count(current)}")
            return

        # Move each patch that left its marker or sits at a new one to its next choice
        changed = set(left)
        for marker in new.values():
            box = tuple(int(round(value * unit)) for value in marker[2])
            for key, _, layer, rect in patches:
                if overlaps(rect, box, int(0.05 * unit)):
                    changed.add(key)
        for key in changed:
            choices[key] = order[choices[key]]
        previous = patches
        say(f"pass {number}: {len(changed)} patches move to their next choice")
    fail(f"markers at patches remain after {passes} passes")


if __name__ == "__main__":
    mode = sys.argv[1]
    if mode == "run":
        run(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif mode == "find":
        find(*sys.argv[2:5])
    elif mode == "patch":
        split = sys.argv.index("--")
        patch(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:split], sys.argv[split + 1:],
              os.environ.get("CORNER_CHOICES"))
    else:
        fail(f"unknown mode {mode}")
