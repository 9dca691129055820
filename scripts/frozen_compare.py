# Frozen macros and scan chains

import argparse
import os
import re
import sys

import odb


def say(text):
    print(f"frozen_compare: {text}", flush=True)


def load(path):
    if not os.path.isfile(path):
        say(f"FAIL cannot read {path}")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        say(f"FAIL {path} holds no block")
        sys.exit(1)
    return db


def macros(block):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            x, y = inst.getLocation()
            found[inst.getName()] = (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())
    return found


def passes_through(inst):
    # Repair buffers and inverter pairs can stand in a shift link
    name = inst.getMaster().getName()
    return name.startswith("BUF") or name.startswith("INV") or name.startswith("HB")


def next_stage(net, chain, block):
    # Follow a net through buffers and inverters to the scan input or the scan_out port that it feeds
    found = []
    queue = [net]
    seen = set()
    while queue:
        current = queue.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getName() == f"scan_out[{chain}]":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append(("flop", inst.getName()))
            elif passes_through(inst):
                queue.extend(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
    return found


def chains(block):
    # Walk each chain from its scan_in port to its scan_out port
    numbers = sorted(int(m.group(1)) for b in block.getBTerms() for m in [re.fullmatch(r"scan_in\[(\d+)\]", b.getName())] if m)
    result = {}
    problems = []
    for chain in numbers:
        order = []
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        while True:
            found = next_stage(net, chain, block)
            flops = [name for kind, name in found if kind == "flop"]
            ended = any(kind == "port" for kind, _ in found)
            if ended and not flops:
                break
            if len(flops) != 1:
                problems.append(f"chain {chain} after {order[-1] if order else 'its scan input'} reaches {len(flops)} scan inputs")
                break
            if flops[0] in order or len(order) > 100000:
                problems.append(f"chain {chain} loops at {flops[0]}")
                break
            order.append(flops[0])
            inst = block.findInst(flops[0])
            outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
            if len(outputs) != 1:
                problems.append(f"chain {chain}: {flops[0]} drives {len(outputs)} nets")
                break
            net = outputs[0]
        result[chain] = order
    return result, problems


def damage(source, target):
    # Move one ring buffer by one placement site to the east in a copy
    db = load(source)
    block = db.getChip().getBlock()
    ring = next(i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64")
    x, y = ring.getLocation()
    status = ring.getPlacementStatus()
    ring.setPlacementStatus("PLACED")
    ring.setLocation(x + 54, y)
    ring.setPlacementStatus(status)
    odb.write_db(db, target)
    say(f"damaged copy written to {target} ({ring.getName()} moved east by 54 database units)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base revision's routed database")
    parser.add_argument("database", help="the database to compare with it, or the damaged copy to write")
    parser.add_argument("--damage", action="store_true", help="write a copy of the base with one macro moved")
    args = parser.parse_args()
    if args.damage:
        damage(args.base, args.database)
        return

    failures = []
    say(f"reading {args.base}")
    base = load(args.base).getChip().getBlock()
    say(f"reading {args.database}")
    block = load(args.database).getChip().getBlock()

    # Macros by name, master, location, orientation and placement status
    before = macros(base)
    after = macros(block)
    for name in sorted(set(before) | set(after)):
        if name not in after:
            failures.append(f"macro {name} is missing")
        elif name not in before:
            failures.append(f"macro {name} is new")
        elif before[name] != after[name]:
            failures.append(f"macro {name} was {before[name]}, is {after[name]}")
    if not before:
        failures.append("the base database holds no macro")
    say(f"{len(after)} macros compared with the {len(before)} of the base")

    # Scan chains in order, from each scan input to its scan output
    base_chains, base_problems = chains(base)
    eco_chains, eco_problems = chains(block)
    failures += [f"base: {text}" for text in base_problems] + eco_problems
    if not base_chains:
        failures.append("the base database has no scan_in port")
    for chain in sorted(set(base_chains) | set(eco_chains)):
        old = base_chains.get(chain)
        new = eco_chains.get(chain)
        if old is None or new is None:
            failures.append(f"chain {chain} is only in {'the base' if new is None else 'the database'}")
            continue
        if old != new:
            first = next((n for n, (a, b) in enumerate(zip(old, new)) if a != b), min(len(old), len(new)))
            failures.append(f"chain {chain} differs from flop {first} on ({len(old)} flops in the base, {len(new)} now)")
        say(f"chain {chain}: {len(new)} flops, {'same order' if old == new else 'CHANGED'}")

    for text in failures:
        say(f"FAIL {text}")
    if failures:
        say(f"FAIL {len(failures)} differences from {args.base}")
        sys.exit(1)
    say(f"PASS macros and the order of {len(eco_chains)} scan chains equal those of {args.base}")


if __name__ == "__main__":
    main()
