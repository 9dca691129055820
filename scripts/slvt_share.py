# SLVT share check

import argparse
import os
import sys

import odb


def load(path):
    if not os.path.isfile(path):
        sys.exit(f"slvt_share: cannot read {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit(f"slvt_share: {path} holds no block")
    return db


def flavour(name):
    for suffix, label in (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT")):
        if name.endswith(suffix):
            return label
    return None


def logic_cells(block):
    # Count cells with a signal pin, so that taps, endcaps, fill and decaps stay out of the share
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            yield inst


def damage(source, target, share):
    # Swap the given share of the logic cells to their SLVT twins in a copy
    db = load(source)
    block = db.getChip().getBlock()
    cells = [inst for inst in logic_cells(block) if flavour(inst.getMaster().getName()) == "LVT"]
    wanted = int(share * sum(1 for _ in logic_cells(block))) + 1
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        twin = db.findMaster(inst.getMaster().getName()[: -len("_L")] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    odb.write_db(db, target)
    print(f"slvt_share: damaged copy written to {target} with {swapped} cells swapped to SLVT")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--damage", metavar="TARGET")
    args = parser.parse_args()
    if args.damage:
        damage(args.database, args.damage, (args.max_pct + 8) / 100)
        return

    print(f"slvt_share: reading {args.database}")
    block = load(args.database).getChip().getBlock()
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    unknown = []
    for inst in logic_cells(block):
        label = flavour(inst.getMaster().getName())
        if label is None:
            unknown.append(inst.getMaster().getName())
        else:
            counts[label] += 1
    total = sum(counts.values()) + len(unknown)
    if total == 0:
        sys.exit("slvt_share: FAIL no logic cells in the database")
    if unknown:
        print(f"slvt_share: FAIL {len(unknown)} cells of no known threshold flavour, such as {sorted(set(unknown))[0]}")
        sys.exit(1)
    share = 100.0 * counts["SLVT"] / total
    print(f"slvt_share: {total} logic cells: {counts['SLVT']} SLVT, {counts['LVT']} LVT, {counts['RVT']} RVT")
    print(f"slvt_share: SLVT share {share:.2f}%, limit {args.max_pct:g}%")
    if share > args.max_pct:
        print("slvt_share: FAIL the SLVT share is above the limit")
        sys.exit(1)
    print("slvt_share: PASS")


if __name__ == "__main__":
    main()
