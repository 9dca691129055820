# ECO round table

import argparse
import os
import sys


def read_figures(path):
    if not os.path.isfile(path):
        sys.exit(f"rounds_table: FAIL no figures in {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--rounds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--unrouted", action="store_true",
                        help="take each round's timing from its edits on the wires that stayed, before routing")
    args = parser.parse_args()

    columns = ["round", "timing", "wns_ps", "tns_ps", "hold_ps", "added", "removed", "resized", "swapped", "moved", "touched",
               "touched_pct"]
    rows = []
    if not args.unrouted:
        base = read_figures(os.path.join(args.dir, "base.summary"))
        rows.append(["base", "routed", base["wns_ps"], base["tns_ps"], base["hold_ps"], "", "", "", "", "", "", ""])
    base_count = None
    total = 0
    for name in args.rounds:
        edit = read_figures(os.path.join(args.dir, f"{name}_edit.figures"))
        if base_count is None:
            base_count = int(edit["start_instances"])
            if args.unrouted:
                rows.append(["base", "routed", edit["before_wns_ps"], edit["before_tns_ps"], edit["before_hold_ps"], "", "", "", "", "", "", ""])
        total += int(edit["touched"])
        if args.unrouted:
            timing = ["edited, unrouted", edit["edited_wns_ps"], edit["edited_tns_ps"], edit["edited_hold_ps"]]
        else:
            routed = read_figures(os.path.join(args.dir, f"{name}.summary"))
            timing = ["routed", routed["wns_ps"], routed["tns_ps"], routed["hold_ps"]]
        counts = [edit[key] for key in ("added", "removed", "resized", "swapped", "moved", "touched")]
        rows.append([name] + timing + counts + [f"{100.0 * int(edit['touched']) / base_count:.2f}"])
    rows.append(["all rounds", "", "", "", "", "", "", "", "", "", str(total), f"{100.0 * total / base_count:.2f}"])

    with open(args.out, "w") as handle:
        handle.write(",".join(columns) + "\n")
        for row in rows:
            handle.write(",".join(f'"{cell}"' if "," in cell else cell for cell in row) + "\n")
    print(f"rounds_table: {len(args.rounds)} rounds on {base_count} base instances, WNS and TNS at SS, hold at the worst corner, in ps")
    widths = [max(len(str(row[n])) for row in rows + [columns]) for n in range(len(columns))]
    for row in [columns] + rows:
        print("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    print(f"rounds_table: written to {args.out}")


if __name__ == "__main__":
    main()
