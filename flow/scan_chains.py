# TSU scan chain stitching

import os
import sys

import odb

source, target, report_path = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core_chains = int(os.environ["FLOW_CORE_CHAINS"])
strip = int(float(os.environ["FLOW_SCAN_STRIP"]) * dbu)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    # Walk back from the clock pin through clock gates and buffers to a port
    net = inst.findITerm("CLK").getNet()
    for _ in range(16):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source_pin = driver(net)
        if source_pin is None:
            return None
        master = source_pin.getInst().getMaster().getName()
        if master.startswith("ICG"):
            net = source_pin.getInst().findITerm("CLK").getNet()
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = source_pin.getInst().findITerm("A").getNet()
        else:
            return None
    return None


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"scan_chains: no port {name}")
    return bterm


def output_net(inst):
    qn = inst.findITerm("QN")
    net = qn.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"{inst.getName()}_scan_qn")
        qn.connect(net)
    return net


# Group the scan flops by the clock port that reaches them
domains = {}
for inst in block.getInsts():
    if not inst.getMaster().getName().startswith("SDFH"):
        continue
    port = clock_port(inst)
    if port not in ("clk_core", "pclk"):
        sys.exit(f"scan_chains: {inst.getName()} is clocked from {port}, not a clock port")
    domains.setdefault(port, []).append(inst)
print(f"scan_chains: {len(domains.get('clk_core', []))} flops on clk_core, {len(domains.get('pclk', []))} on pclk")


def serpentine(insts):
    def key(inst):
        x, y = inst.getLocation()
        band = y // strip
        return (band, x if band % 2 == 0 else -x)
    return sorted(insts, key=key)


def by_clock_group(insts):
    # Keep each clock gate's registers together on a chain, so that a shift link joins two registers of
    # one branch of the tree. A link between branches carries the derates of both branches' insertion delay
    # against a clock-to-output with no logic, and fails hold. Groups follow each other in serpentine order
    # of their centres, and the registers of a group in serpentine order of their own.
    groups = {}
    for inst in insts:
        groups.setdefault(inst.findITerm("CLK").getNet().getName(), []).append(inst)
    band_height = 4 * strip

    def centre_key(name):
        members = groups[name]
        x = sum(inst.getLocation()[0] for inst in members) / len(members)
        y = sum(inst.getLocation()[1] for inst in members) / len(members)
        band = int(y // band_height)
        return (band, x if band % 2 == 0 else -x, name)
    ordered = []
    for name in sorted(groups, key=centre_key):
        ordered.extend(serpentine(groups[name]))
    print(f"scan_chains: {len(insts)} flops in {len(groups)} clock groups")
    return ordered


def feeds_only_a_flop(inst):
    # A synchronizer's first stage feeds only the second stage, so no chain may end there
    net = inst.findITerm("QN").getNet()
    if net is None:
        return False
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    return len(loads) == 1 and loads[0].getMTerm().getName() == "D" and loads[0].getInst().getMaster().getName().startswith("SDFH")


def split(flops, count):
    size, extra = divmod(len(flops), count)
    chains, start = [], 0
    for index in range(count):
        end = start + size + (1 if index < extra else 0)
        chains.append(flops[start:end])
        start = end
    return chains


chains = split(by_clock_group(domains["clk_core"]), core_chains) + [by_clock_group(domains["pclk"])]
report = open(report_path, "w")
report.write("chain clock length first last\n")
for number, chain in enumerate(chains):
    if not chain:
        sys.exit(f"scan_chains: chain {number} is empty")
    if feeds_only_a_flop(chain[-1]):
        for index in range(len(chain) - 2, -1, -1):
            if not feeds_only_a_flop(chain[index]):
                chain.append(chain.pop(index))
                break

    # Enter from scan_in, pass QN to the next SI, leave on scan_out
    scan_in = port_net(f"scan_in[{number}]")
    net = scan_in.getNet()
    if net is None:
        net = odb.dbNet_create(block, f"scan_in_{number}_net")
        scan_in.connect(net)
    for inst in chain:
        inst.findITerm("SI").connect(net)
        net = output_net(inst)
    scan_out = port_net(f"scan_out[{number}]")
    scan_out.disconnect()
    scan_out.connect(net)
    clock = "pclk" if number == len(chains) - 1 else "clk_core"
    report.write(f"{number} {clock} {len(chain)} {chain[0].getName()} {chain[-1].getName()}\n")
    print(f"scan_chains: chain {number} on {clock}, {len(chain)} flops")
report.close()

# Drop tie cells that only fed the scan outputs before stitching
for inst in list(block.getInsts()):
    if not inst.getMaster().getName().startswith("TIE"):
        continue
    outputs = [i for i in inst.getITerms() if i.isOutputSignal() and i.getNet() is not None]
    net = outputs[0].getNet() if outputs else None
    if net is not None and not net.getBTerms() and not any(i.isInputSignal() for i in net.getITerms()):
        odb.dbInst_destroy(inst)

odb.write_db(db, target)
