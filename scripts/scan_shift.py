#!/usr/bin/env python3
# TSU scan shift check

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

CHAINS = 17
CHAIN_CLOCKS = ["clk_core"] * 16 + ["pclk"]
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
FLAVOURS = ("LVT", "SLVT", "RVT")
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def say(text):
    print(f"scan_shift: {text}", flush=True)


def fail(text):
    print(f"scan_shift: FAIL {text}", flush=True)
    sys.exit(1)


def run(command, log_path, timeout, env=None, echo=None):
    # Run a tool into its log, printing the lines that match echo, and stop it at the time-out
    name = os.path.basename(command[0])
    say(f"running {name}, log in {log_path}")
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env,
                                   cwd=ROOT)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        for line in process.stdout:
            log.write(line)
            if echo and re.match(echo, line):
                print(line.rstrip(), flush=True)
    process.wait()
    timer.cancel()
    if time.time() - start >= timeout:
        fail(f"{name} did not end within {timeout} s")
    if process.returncode != 0:
        subprocess.run(["tail", "-20", log_path])
        fail(f"{name} exited with {process.returncode}")
    say(f"{name} done in {time.time() - start:.0f} s")


# Database side, run under openroad -python

def trace(db_path, out_dir):
    import odb
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()

    # Write the netlist that the simulation reads
    netlist = os.path.join(out_dir, "netlist.v")
    design.evalTclString(f"write_verilog {netlist}")
    say(f"netlist of {db_path} written to {netlist}")

    def output_net(inst):
        for iterm in inst.getITerms():
            if iterm.isOutputSignal():
                return iterm.getNet()
        return None

    def next_stages(net):
        # Collect the scan inputs and output ports behind buffers and inverters
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for bterm in net.getBTerms():
                if bterm.getName().startswith("scan_out["):
                    found.append(("port", bterm.getName(), inversions))
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if master.startswith("SDFH") and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif master.startswith(BUFFERS) and pin == "A":
                    pending.append((output_net(inst), inversions))
                elif master.startswith(INVERTERS) and pin == "A":
                    pending.append((output_net(inst), inversions + 1))
        return found

    clock_cache = {}

    def clock_path(net):
        # Walk back from a clock pin to its port, collecting clock gates and inversions
        if net is None:
            return None, [], 0
        if net.getId() in clock_cache:
            return clock_cache[net.getId()]
        result = None, [], 0
        if net.getBTerms():
            result = net.getBTerms()[0].getName(), [], 0
        else:
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                if master.startswith("ICG"):
                    port, gates, inversions = clock_path(inst.findITerm("CLK").getNet())
                    result = port, gates + [inst.getName()], inversions
                elif master.startswith(BUFFERS) or master.startswith(INVERTERS):
                    port, gates, inversions = clock_path(inst.findITerm("A").getNet())
                    result = port, gates, inversions + (1 if master.startswith(INVERTERS) else 0)
                else:
                    result = f"cell {inst.getName()} ({master})", [], 0
                break
        clock_cache[net.getId()] = result
        return result

    flop_count = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    all_gates = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")}
    say(f"{flop_count} scan flops and {len(all_gates)} clock gates in the database")

    chains = []
    gated = set()
    stitched = 0
    for number in range(CHAINS):
        bterm = block.findBTerm(f"scan_in[{number}]")
        if bterm is None:
            fail(f"no port scan_in[{number}]")
        net = bterm.getNet()
        flops = []
        inverters = 0
        ports = set()
        chain_gates = set()
        while True:
            stages = next_stages(net)
            if len(stages) != 1:
                where = flops[-1].getName() if flops else f"scan_in[{number}]"
                names = [stage[1] if stage[0] == "port" else stage[1].getName() for stage in stages]
                fail(f"chain {number} after {len(flops)} flops ({where}) reaches {len(stages)} next stages {names[:4]}")
            kind, target, inversions = stages[0]
            inverters += inversions
            if kind == "port":
                if target != f"scan_out[{number}]":
                    fail(f"chain {number} leaves on {target}")
                break
            flops.append(target)
            if len(flops) > flop_count:
                fail(f"chain {number} loops")
            port, gates, clock_inversions = clock_path(target.findITerm("CLK").getNet())
            if clock_inversions % 2:
                fail(f"chain {number}: {target.getName()} takes an inverted clock")
            ports.add(port)
            chain_gates.update(gates)
            net = target.findITerm("QN").getNet()
        if ports != {CHAIN_CLOCKS[number]}:
            fail(f"chain {number} is clocked from {sorted(ports)}, not {CHAIN_CLOCKS[number]} alone")
        gated.update(chain_gates)
        stitched += len(flops)
        middle = flops[len(flops) // 2]
        chains.append({
            "chain": number,
            "clock": CHAIN_CLOCKS[number],
            "length": len(flops),
            "inverters": inverters,
            "invert": (len(flops) + inverters) % 2,
            "gates": len(chain_gates),
            "gate_names": sorted(chain_gates),
            "first": flops[0].getName(),
            "last": flops[-1].getName(),
            "middle": middle.getName(),
        })
        say(f"chain {number} on {CHAIN_CLOCKS[number]}: {len(flops)} flops, {inverters} inverters, "
            f"{len(chain_gates)} clock gates")

    if stitched != flop_count:
        fail(f"{stitched} flops on chains, {flop_count} in the database")
    unchained = sorted(all_gates - gated)
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump({"database": db_path, "flops": flop_count, "gates": len(all_gates),
                   "unchained_gates": unchained, "chains": chains}, handle, indent=1)
    say(f"{len(gated)} clock gates clock chain flops, {len(unchained)} clock none")


# Simulation side

def read_chain_report(path):
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    lengths = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "length", "first", "last"]:
        fail(f"{path} has no header line")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"unparsed line in {path}: {line!r}")
        lengths[int(fields[0])] = (fields[1], int(fields[2]), fields[3], fields[4])
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(lengths)}")
    return lengths


def write_cell_models(netlist, out_dir, timeout):
    # Model every kit cell from its Liberty function, the clock gate aside
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    libraries = []
    for flavour in FLAVOURS:
        for group in LIBRARY_GROUPS:
            matches = sorted(entry for entry in os.listdir(platform)
                             if re.fullmatch(rf"asap7sc7p5t_{group}_{flavour}_TT_nldm_2\d+\.lib(\.gz)?", entry))
            if not matches:
                fail(f"no {group} {flavour} TT Liberty in {platform}")
            libraries.append(os.path.join(platform, matches[0]))
    with open(netlist) as handle:
        text = handle.read()
    used = sorted(set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", text, re.M)))
    models = os.path.join(out_dir, "cells.v")
    script = os.path.join(out_dir, "cells.ys")
    with open(script, "w") as handle:
        for library in libraries:
            handle.write(f"read_liberty -ignore_miss_func {library}\n")
        handle.write(f"select {' '.join(cell for cell in used if not cell.startswith('ICG'))}\n")
        handle.write(f"write_verilog -noattr -selected {models}\n")
    env = dict(os.environ, TMPDIR="/tmp")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, "cells.log"), timeout, env)
    with open(models) as handle:
        defined = set(re.findall(r"^module (\w+)", handle.read(), re.M))
    missing = [cell for cell in used if cell not in defined and not cell.startswith("ICG")]

    # Give physical cells without pins (taps, fill) an empty module
    physical = [cell for cell in missing
                if not re.search(rf"^\s*{cell}\s+\S+\s*\((?!\s*\);)", text, re.M)]
    with open(models, "a") as handle:
        for cell in physical:
            handle.write(f"\nmodule {cell}();\nendmodule\n")
    missing = [cell for cell in missing if cell not in physical]
    if missing:
        fail(f"no Liberty model for {missing}")
    say(f"{len(defined)} cell models written from Liberty, {len(physical)} empty ones for {' '.join(physical) or 'no'} physical cells")
    return models


def escaped(name):
    return "\\" + name.replace("\\", "") + " " if re.search(r"[^\w]", name) else name + " "


NET = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?\s*|\d+'b[01x]\s*)"


def prepare_netlist(source, target, chains, cut_chain, gate_chain):
    with open(source) as handle:
        text = handle.read()

    # Hold every clock gate's functional enable low, so that only its SE can pass the clock
    text, gates = re.subn(rf"(\bICG\w+\s+(?:\\\S+|\w+)\s*\((?:[^;]*?))\.ENA\(\s*{NET}\)", r"\1.ENA(1'b0)", text)
    say(f"{gates} clock gate enables held low")

    # Cut the scan input of one flop for the fault run
    if cut_chain is not None:
        flop = chains[cut_chain]["middle"]
        pattern = rf"(\bSDFH\w+\s+{re.escape(escaped(flop))}\s*\((?:[^;]*?))\.SI\(\s*{NET}\)"
        text, count = re.subn(pattern, r"\1.SI(1'b0)", text)
        if count != 1:
            fail(f"cannot find the scan input of {flop}")
        say(f"fault: scan input of {flop} in chain {cut_chain} tied low")

    # Tie the test enable of one clock gate low for the fault run
    if gate_chain is not None:
        gate = chains[gate_chain]["gate_names"][0]
        pattern = rf"(\bICG\w+\s+{re.escape(escaped(gate))}\s*\((?:[^;]*?))\.SE\(\s*{NET}\)"
        text, count = re.subn(pattern, r"\1.SE(1'b0)", text)
        if count != 1:
            fail(f"cannot find the test enable of {gate}")
        say(f"fault: test enable of clock gate {gate} in the clock path of chain {gate_chain} tied low")

    with open(target, "w") as handle:
        handle.write(text)
    return gates


def main():
    parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of a TSU database")
    parser.add_argument("--db", default="build/flow/6_final.odb")
    parser.add_argument("--report", default="build/flow/3_scan_chains.rpt")
    parser.add_argument("--out", default="build/scan/shift")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--obj", help="simulation build folder, default OUT/obj")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--fault-short", type=int, metavar="CHAIN", help="expect CHAIN one flop shorter")
    parser.add_argument("--fault-cut", type=int, metavar="CHAIN", help="tie the scan input of a flop in CHAIN low")
    parser.add_argument("--fault-gate", type=int, metavar="CHAIN",
                        help="tie low the test enable of a clock gate that clocks CHAIN")
    parser.add_argument("--trace", nargs=2, metavar=("DB", "OUT"), help=argparse.SUPPRESS)
    args = parser.parse_args()

    # Leave without a traceback, since openroad prints one for SystemExit
    if args.trace:
        try:
            trace(*args.trace)
        except SystemExit as error:
            sys.stdout.flush()
            os._exit(error.code or 0)
        return

    for tool in ("openroad", "yosys", "iverilog" if args.simulator == "icarus" else "verilator"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    if not os.path.exists(args.db):
        fail(f"no database {args.db}")
    out_dir = os.path.abspath(args.out)
    os.makedirs(out_dir, exist_ok=True)
    for stale in ("netlist.v", "chains.json", "shift.log"):
        if os.path.exists(os.path.join(out_dir, stale)):
            os.remove(os.path.join(out_dir, stale))
    start = time.time()
    say(f"database {args.db}")

    # Trace the chains and write the netlist
    run(["openroad", "-python", "-no_splash", "-threads", "1", os.path.abspath(__file__), "--trace",
         os.path.abspath(args.db), out_dir], os.path.join(out_dir, "trace.log"), args.timeout, echo="scan_shift: ")
    with open(os.path.join(out_dir, "chains.json")) as handle:
        traced = json.load(handle)
    chains = traced["chains"]

    # Compare with the lengths that the stitching reported
    reported = read_chain_report(args.report)
    for chain in chains:
        clock, length, first, last = reported[chain["chain"]]
        if (clock, length, first, last) != (chain["clock"], chain["length"], chain["first"], chain["last"]):
            fail(f"chain {chain['chain']} is {chain['length']} flops on {chain['clock']} from {chain['first']} to "
                 f"{chain['last']} in the database, {length} on {clock} from {first} to {last} in {args.report}")
    say(f"chain lengths, clocks and end flops agree with {args.report}")

    # Build the simulation
    models = write_cell_models(os.path.join(out_dir, "netlist.v"), out_dir, args.timeout)
    netlist = os.path.join(out_dir, "netlist_shift.v")
    gates = prepare_netlist(os.path.join(out_dir, "netlist.v"), netlist, chains, args.fault_cut, args.fault_gate)
    if gates != traced["gates"]:
        fail(f"{gates} clock gates in the netlist, {traced['gates']} in the database")
    macros = os.path.join(out_dir, "macros.v")
    with open(macros, "w") as handle:
        subprocess.run([sys.executable, "tb/fourstate/macro_stubs.py", "tb/macros/fakeregfile_128x64.v",
                        "tb/macros/fakeram_256x64.v"], stdout=handle, check=True, cwd=ROOT)
    sources = ["tb/sim/kit_cells.sv", macros, models, netlist, "tb/scan/tsu_scan_tb.sv"]
    obj = os.path.abspath(args.obj or os.path.join(out_dir, "obj"))
    if args.simulator == "icarus":
        command = ["iverilog", "-g2012", "-o", os.path.join(obj, "shift.vvp"), "-s", "tsu_scan_tb"] + sources
        binary = ["vvp", "-n", os.path.join(obj, "shift.vvp")]
    else:
        command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "--timescale", "1ns/1ps", "--top-module", "tsu_scan_tb", "--Mdir", obj, "-o", "Vtsu_scan_tb",
                   "--build-jobs", str(args.jobs), "--verilate-jobs", str(args.jobs), "-CFLAGS", "-O1"] + sources
        binary = [os.path.join(obj, "Vtsu_scan_tb")]

    # Reuse a simulation built from the same sources
    digest = hashlib.sha256(" ".join(command[:-len(sources)]).replace(obj, "").encode())
    for source in sources:
        with open(os.path.join(ROOT, source), "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(obj, "sources.sha256")
    if os.path.exists(binary[-1]) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        say(f"reusing the simulation in {obj}, built from the same sources")
    else:
        shutil.rmtree(obj, ignore_errors=True)
        os.makedirs(obj)
        run(command, os.path.join(out_dir, "build.log"), args.timeout)
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())

    # Flush every chain at once
    plusargs = []
    for chain in chains:
        length = chain["length"]
        if args.fault_short == chain["chain"]:
            length -= 1
            say(f"fault: chain {chain['chain']} expected one flop short, at {length}")
        plusargs += [f"+length{chain['chain']}={length}", f"+invert{chain['chain']}={chain['invert']}"]
    log_path = os.path.join(out_dir, "shift.log")
    run(binary + plusargs, log_path, args.timeout, echo=r"SCAN (start|progress)")

    # Read every line of the simulation
    results = {}
    verdict = None
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            result = re.fullmatch(r"SCAN chain (\d+) length (\d+) invert ([01]) checked (\d+) errors (\d+) (PASS|FAIL)", line)
            if result:
                results[int(result.group(1))] = result.groups()
            elif line in ("SCAN PASS", "SCAN FAIL"):
                verdict = line
            elif re.fullmatch(r"SCAN (start .*|progress cycle \d+|mismatch .*)", line):
                pass
            elif re.fullmatch(r"- (\S+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)", line):
                pass
            elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line):
                pass
            elif line.startswith("SCAN FAIL"):
                fail(line)
            else:
                fail(f"unparsed simulation line: {line!r}")
            if "mismatch" in line:
                print(line, flush=True)
    if verdict is None or sorted(results) != list(range(CHAINS)):
        fail("the simulation did not report every chain and a verdict")

    # Report each chain
    print(f"{'chain':>5} {'clock':>8} {'length':>6} {'invert':>6} {'gates':>5} {'checked':>7} {'errors':>6}  result")
    failed = 0
    for chain in chains:
        number, length, invert, checked, errors, result = results[chain["chain"]]
        print(f"{number:>5} {chain['clock']:>8} {length:>6} {invert:>6} {chain['gates']:>5} {checked:>7} {errors:>6}  {result}")
        if result != "PASS" or int(checked) == 0:
            failed += 1
    if traced["unchained_gates"]:
        say(f"clock gates with no chain flop behind them: {' '.join(traced['unchained_gates'])}")
    say(f"{sum(chain['length'] for chain in chains)} flops on {CHAINS} chains, {time.time() - start:.0f} s")
    if failed or verdict != "SCAN PASS":
        fail(f"{failed} of {CHAINS} chains did not shift the pattern")
    say(f"{traced['gates'] - len(traced['unchained_gates'])} of {traced['gates']} clock gates clock chain flops "
        f"and passed the shift clock with their enables held low")
    say("PASS")


if __name__ == "__main__":
    main()
