# VCD time windows with pin activity

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
CODE_CHARS = [chr(c) for c in range(33, 127)]


def fail(message):
    print(f"vcd_window: FAIL {message}")
    sys.exit(1)


def read_header(handle, scope):
    # Keep the header and the variables declared directly in the design's scope
    lines = []
    variables = []
    codes = set()
    stack = []
    scale = None
    opened = None
    for line in handle:
        lines.append(line)
        words = line.split()
        if words[:1] == ["$timescale"]:
            match = re.match(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", line.strip())
            if not match:
                fail(f"cannot read the timescale: {line.strip()}")
            scale = int(match.group(1)) * UNITS[match.group(2)]
        elif words[:1] == ["$scope"]:
            stack.append(words[2])
            if stack == scope:
                opened = len(lines)
        elif words[:1] == ["$upscope"]:
            stack.pop()
        elif words[:1] == ["$var"]:
            if len(words) not in (6, 7) or words[-1] != "$end":
                fail(f"cannot read the declaration: {line.strip()}")
            codes.add(words[3])
            if stack == scope:
                bits = None
                if len(words) == 7:
                    match = re.match(r"^\[(-?\d+):(-?\d+)\]$", words[5])
                    if not match:
                        fail(f"cannot read the range of {words[4]}: {words[5]}")
                    bits = (int(match.group(1)), int(match.group(2)))
                variables.append((words[3], int(words[2]), words[4], bits))
        elif words[:1] == ["$enddefinitions"]:
            break
    else:
        fail("the dump ends inside its header")
    if scale is None:
        fail("the dump has no timescale")
    if opened is None or not variables:
        fail(f"the dump has no signals in the scope {'/'.join(scope)}")
    return lines, opened, variables, codes, scale


def new_codes(taken):
    # Hand out identifier codes that the dump does not use
    number = 0
    while True:
        number += 1
        code, value = "", number
        while value:
            value, digit = divmod(value - 1, len(CODE_CHARS))
            code = CODE_CHARS[digit] + code
        if code not in taken:
            yield code


def pin_scopes(path, variables, codes):
    # Declare every pin under its instance with the code of its net, and give each port bit a code of its own
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 2 or "/" not in parts[1]:
                fail(f"{path} line {number} cannot be read: {line.strip()}")
            instance, pin = parts[1].rsplit("/", 1)
            nets.setdefault(parts[0], []).append((instance, pin))
    pin_count = sum(len(pins) for pins in nets.values())

    fresh = new_codes(codes)
    instances = {}
    split = {}
    covered = 0
    for code, width, name, bits in variables:
        if bits is None:
            members = [(name, code)]
        else:
            msb, lsb = bits
            step = -1 if msb >= lsb else 1
            members = []
            for position, bit in enumerate(range(msb, lsb + step, step)):
                bit_code = next(fresh)
                split.setdefault(code, []).append((position, bit_code))
                members.append((f"{name}[{bit}]", bit_code))
        for net, member_code in members:
            for instance, pin in nets.get(net, []):
                instances.setdefault(instance, []).append((pin, member_code))
                covered += 1

    lines = []
    for instance, pins in instances.items():
        lines.append(f"$scope module {instance} $end\n")
        lines.extend(f"$var wire 1 {code} {pin} $end\n" for pin, code in pins)
        lines.append("$upscope $end\n")
    return lines, split, covered, pin_count


def widen(value, width):
    # Extend a vector value to its full width, as VCD leaves out leading digits
    digits = value[1:]
    fill = digits[0] if digits[0] in "xXzZ" else "0"
    return digits.rjust(width, fill)


def format_value(code, value):
    return f"{value} {code}\n" if value[0] in "bBrR" else f"{value}{code}\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dump")
    parser.add_argument("--scope", required=True, help="scope of the design, such as top/bench/dut")
    parser.add_argument("--pins", required=True, help="lines of a net name and a pin path, tab-separated")
    parser.add_argument("--window", nargs=3, action="append", metavar=("OUT", "FROM_NS", "TO_NS"), required=True)
    args = parser.parse_args()
    windows = sorted((float(start), float(end), out) for out, start, end in args.window)
    for start, end, out in windows:
        if end <= start:
            fail(f"window {out} ends at {end} ns, before it starts at {start} ns")

    with open(args.dump) as handle:
        lines, opened, variables, codes, scale = read_header(handle, args.scope.split("/"))
        extra, split, covered, pin_count = pin_scopes(args.pins, variables, codes)
        header = "".join(lines[:opened] + extra + lines[opened:])
        widths = {code: width for code, width, _, _ in variables}
        print(f"vcd_window: {args.dump}: {len(variables)} signals in {args.scope}, time unit {scale * 1000:g} ps")
        print(f"vcd_window: {covered} of {pin_count} pins of the netlist are on a dumped net")

        values = {}
        bit_values = {}
        written = [0] * len(windows)
        active = None
        next_window = 0
        now = 0
        last_ns = 0.0
        line_number = len(lines)
        for line in handle:
            line_number += 1
            if not line.strip():
                continue
            if line[0] == "#":
                try:
                    now = int(line[1:])
                except ValueError:
                    fail(f"line {line_number} is not a time: {line.strip()}")
                now_ns = now * scale

                # Close the open window at its end time, then open the next one with the values that hold at its start
                if active is not None and now_ns > windows[active][1]:
                    if last_ns < windows[active][1]:
                        output.write(f"#{round(windows[active][1] / scale)}\n")
                    output.close()
                    print(f"vcd_window: wrote {windows[active][2]}, {written[active]} changes")
                    active = None
                while active is None and next_window < len(windows) and now_ns >= windows[next_window][0]:
                    start, end, out = windows[next_window]
                    if now_ns > end:
                        fail(f"the dump has no time inside the window {out}")
                    output = open(out, "w")
                    output.write(header)
                    output.write(f"#{round(start / scale)}\n$dumpvars\n")
                    for code, value in values.items():
                        output.write(format_value(code, value))
                    for code, value in bit_values.items():
                        output.write(f"{value}{code}\n")
                    output.write("$end\n")
                    last_ns = start
                    active = next_window
                    next_window += 1
                if active is not None and now_ns > windows[active][0]:
                    output.write(line)
                    last_ns = now_ns
                continue
            if line[0] == "$":
                continue

            # Take one change, and the port bits that it moves
            kind = line[0]
            if kind in "01xXzZ":
                code, value = line[1:].strip(), kind
            elif kind in "bBrR" and len(line.split()) == 2:
                value, code = line.split()
            else:
                fail(f"line {line_number} cannot be read: {line.strip()}")
            if code not in codes:
                fail(f"line {line_number} names no declared signal: {line.strip()}")
            values[code] = value
            if active is not None:
                output.write(line)
                written[active] += 1
            if code in split:
                digits = widen(value, widths[code])
                for position, bit_code in split[code]:
                    if bit_values.get(bit_code) != digits[position]:
                        bit_values[bit_code] = digits[position]
                        if active is not None:
                            output.write(f"{digits[position]}{bit_code}\n")

    if active is not None or next_window < len(windows):
        last = windows[active if active is not None else next_window]
        fail(f"the dump ends at {now * scale:g} ns, before the window {last[2]} ends at {last[1]:g} ns")
    missing = {code for code, _, _, _ in variables} - values.keys()
    if missing:
        fail(f"{len(missing)} signals never take a value, such as {sorted(missing)[0]}")


if __name__ == "__main__":
    main()
