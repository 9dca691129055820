# Idle power ratio check

import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    print(f"idle_power: FAIL {message}")
    sys.exit(1)


def read_figures(path):
    # Take the window times from a passing workload run
    if not os.path.isfile(path):
        fail(f"cannot read the simulation log {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if "BENCH PASS" not in lines or any(line.startswith(("BENCH FAIL", "ERROR")) for line in lines):
        fail(f"the workload run in {path} did not pass")
    figures = {}
    for line in lines:
        match = re.match(r"^FIGURE (\w+) (-?\d+)$", line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    names = ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns")
    missing = [name for name in names if name not in figures]
    if missing:
        fail(f"the workload run prints no {', '.join(missing)}")
    return [figures[name] for name in names]


def run(command, log, env, timeout):
    print(f"idle_power: running {' '.join(command)}", flush=True)
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s, see {log}")
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0:
        print(text[-3000:])
        fail(f"{command[0]} ended with code {result.returncode}, see {log}")
    return text


def window_power(args, name, vcd):
    # Report one window in a fresh session, so that no activity carries over
    out = os.path.join(args.out, f"{name}_power.json")
    log = os.path.join(args.out, f"{name}_power.log")
    if os.path.exists(out):
        os.remove(out)
    groups_out = os.path.join(args.out, f"{name}_groups.tsv")
    if os.path.exists(groups_out):
        os.remove(groups_out)
    env = dict(os.environ, POWER_DB=args.db, POWER_SDC=args.sdc, POWER_VCD=vcd, POWER_SCOPE=args.scope,
               POWER_JSON=out, POWER_GROUPS=groups_out, POWER_SPEF=args.spef or "", FLOW_CORNER=args.corner,
               FLOW_OUT=args.out)
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               os.path.join(HERE, "window_power.tcl")]
    text = run(command, log, env, args.timeout)
    for line in text.splitlines():
        if line.startswith("window_power:"):
            print(f"idle_power: {name}: {line[len('window_power: '):]}")
    errors = [line for line in text.splitlines() if line.startswith(("[ERROR", "Error"))]
    if errors:
        fail(f"{name}: {errors[0]}")

    # Hold the dump to the netlist, so that activity never falls back to a default
    match = re.search(r"^\s*vcd\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^\s*unannotated\s+(\d+)\s*$", text, re.M)
    if not match or not unannotated:
        fail(f"{name}: no activity annotation summary in {log}")
    annotated = int(match.group(1))
    share = annotated / max(1, annotated + int(unannotated.group(1)))
    print(f"idle_power: {name}: {annotated} pins take their activity from the dump ({100 * share:.1f}%)")
    if share < args.min_annotated / 100:
        fail(f"{name}: only {100 * share:.1f}% of the pins are annotated, at least {args.min_annotated:g}% are needed")

    if not os.path.isfile(out):
        fail(f"{name}: no power report {out}")
    with open(out) as handle:
        groups = json.load(handle)
    try:
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
    except KeyError as missing:
        fail(f"{name}: the power report has no {missing}")
    cells = total - macro - pad
    if cells <= 0:
        fail(f"{name}: standard-cell power is {cells} W")
    parts = ", ".join(f"{group.lower()} {1000 * groups[group]['total']:.3f}" for group in ("Sequential", "Combinational", "Clock"))
    print(f"idle_power: {name}: standard cells {1000 * cells:.3f} mW ({parts}), macros {1000 * macro:.3f} mW left out")

    # Read the power of each group of cells
    if not os.path.isfile(groups_out):
        fail(f"{name}: no group report {groups_out}")
    cell_groups = {}
    with open(groups_out) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"{name}: cannot read the line '{line.strip()}' of {groups_out}")
            cell_groups[fields[0]] = (int(fields[1]), float(fields[2]), float(fields[3]))
    return cells, cell_groups


def print_groups(idle, workload):
    # Tabulate each group's dynamic and leakage power in both windows, largest idle share first
    print(f"idle_power: {'group':30s} {'cells':>7s} {'idle dyn uW':>12s} {'idle leak uW':>13s} {'workload uW':>12s}")
    names = sorted(set(idle) | set(workload), key=lambda name: -sum(idle.get(name, (0, 0, 0))[1:]))
    for name in names:
        count, dynamic, leak = idle.get(name, (0, 0.0, 0.0))
        work = sum(workload.get(name, (0, 0.0, 0.0))[1:])
        print(f"idle_power: {name:30s} {count:7d} {1e6 * dynamic:12.1f} {1e6 * leak:13.1f} {1e6 * work:12.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--log", required=True, help="log of the workload run")
    parser.add_argument("--vcd", required=True, help="activity of the whole workload run")
    parser.add_argument("--pins", required=True, help="pins of each net of the database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", default="sdc/tsu_func.sdc")
    parser.add_argument("--spef")
    parser.add_argument("--scope", default="tsu_power_tb/bench/dut")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--min-annotated", type=float, default=95)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    for path in (args.db, args.vcd, args.pins, args.sdc):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")

    # Cut the workload and idle windows out of the dump
    busy_start, busy_end, idle_start, idle_end = read_figures(args.log)
    print(f"idle_power: workload window {busy_start} to {busy_end} ns, idle window {idle_start} to {idle_end} ns")
    workload_vcd = os.path.join(args.out, "workload_window.vcd")
    idle_vcd = os.path.join(args.out, "idle_window.vcd")
    command = [sys.executable, os.path.join(HERE, "vcd_window.py"), args.vcd, "--scope", args.scope, "--pins", args.pins,
               "--window", workload_vcd, str(busy_start), str(busy_end), "--window", idle_vcd, str(idle_start), str(idle_end)]
    text = run(command, os.path.join(args.out, "vcd_window.log"), os.environ, args.timeout)
    print(text.strip())

    # Compare the windows
    workload, workload_groups = window_power(args, "workload", workload_vcd)
    idle, idle_groups = window_power(args, "idle", idle_vcd)
    print_groups(idle_groups, workload_groups)
    ratio = 100 * idle / workload
    print(f"idle_power: {args.db}, {args.corner} corner: workload {1000 * workload:.3f} mW, idle {1000 * idle:.3f} mW")
    print(f"idle_power: idle over workload {ratio:.2f}%, limit {args.max_pct:g}%")
    if ratio > args.max_pct:
        fail("the idle power is above its share of the workload power")
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
