# Hold buffer chains of a database by source and load
import collections
import sys

import odb


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term.getNet()
    return None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term.getInst()
    return None


def is_hold(inst):
    return inst is not None and inst.getName().startswith("hold")


def is_port_buffer(inst):
    return inst is not None and inst.getName().startswith("port_buffer_")


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
holds = [inst for inst in block.getInsts() if is_hold(inst)]
print(f"hold_census: {len(holds)} cells named hold* in {sys.argv[1]}")

# Follow each chain from its first buffer to the cells that it feeds
chains = collections.Counter()
buffers = collections.Counter()
for head in holds:
    net = input_net(head)
    source_cell = driver(net)
    if is_port_buffer(source_cell) and is_hold(driver(input_net(source_cell))):
        continue
    if is_hold(source_cell):
        continue
    source = "input port" if is_port_buffer(source_cell) or (source_cell is None and net.getBTerms()) else "register or logic"
    loads = []
    frontier = [head]
    length = 0
    while frontier:
        cell = frontier.pop()
        length += 1
        for term in output_net(cell).getITerms():
            if not term.isInputSignal():
                continue
            if is_hold(term.getInst()):
                frontier.append(term.getInst())
            elif is_port_buffer(term.getInst()) and not output_net(term.getInst()).getBTerms():
                # An input port's chain can stand ahead of its port buffer
                frontier.append(term.getInst())
                length -= 1
            else:
                loads.append(term.getInst())
    if any(load.getMaster().isBlock() for load in loads):
        load = "SRAM input"
    elif any(is_port_buffer(load) for load in loads):
        load = "output port"
    elif any(load.getMaster().isSequential() for load in loads):
        load = "register"
    else:
        load = "logic ahead of a register"
    chains[(source, load)] += 1
    buffers[(source, load)] += length

if not chains:
    sys.exit("hold_census: no hold buffer chains found")
for key in sorted(chains, key=lambda key: -buffers[key]):
    print(f"hold_census: {key[0]:18s} to {key[1]:26s} {chains[key]:6d} chains {buffers[key]:6d} buffers")
print(f"hold_census: {sum(chains.values())} chains, {sum(buffers.values())} buffers")

# Count the buffers in the band along the west edge, where the ports and the SRAM pins are
band = float(sys.argv[2]) if len(sys.argv) > 2 else 15.0
edge = block.getDieArea().xMin() + band * block.getDbUnitsPerMicron()
west = sum(1 for inst in holds if inst.getLocation()[0] < edge)
print(f"hold_census: {west} buffers within {band:g} um of the west edge")
