#!/usr/bin/env python3
# Router markers on GCell edges
#
#   python3 scripts/marker_edges.py --pitch-nm 570 REPORT...
#
# Counts, for each kind of marker in the router's checker reports, how many boxes touch or cross a line of
# the GCell grid. The router's checker works on GCell tiles and also reports markers at a tile's edge that
# are not in the layout, so a kind whose markers all lie on the grid is suspect, while markers in the layout
# touch the grid only as often as their size makes likely.

import argparse
import collections
import math
import re
import sys


def markers(path):
    kind = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("bbox"):
                numbers = [float(value) for value in re.findall(r"-?\d+\.\d+", line)[:4]]
                if len(numbers) != 4 or kind is None:
                    sys.exit(f"marker_edges: cannot read the line '{line.strip()}' of {path}")
                yield kind, [round(value * 1000) for value in numbers]


def on_grid(low, high, pitch):
    return math.floor(high / pitch) * pitch >= low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pitch-nm", type=int, required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    total = collections.Counter()
    edge = collections.Counter()
    for path in args.reports:
        for kind, (x1, y1, x2, y2) in markers(path):
            total[kind] += 1
            edge[kind] += on_grid(x1, x2, args.pitch_nm) or on_grid(y1, y2, args.pitch_nm)
    if not total:
        sys.exit("marker_edges: no marker in the reports")
    for kind in sorted(total):
        print(f"marker_edges: {kind}: {total[kind]} markers, {edge[kind]} on a GCell edge "
              f"({100.0 * edge[kind] / total[kind]:.0f}%)")


if __name__ == "__main__":
    main()
