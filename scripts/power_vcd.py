#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def fail(message):
    print(f"power_vcd: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def sta_name(name):
    # the timer escapes brackets, dividers and escapes inside an escaped Verilog name
    if name.startswith("\\"):
        return re.sub(r"([\[\]/\\])", r"\\\1", name[1:])
    return name


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, module):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not start:
        fail(f"{path} has no module {module}")
    end = text.find("endmodule", start.end())
    body = text[text.find(";", start.end()) + 1:end]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in KEYWORDS:
            if first == "assign":
                fail(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        match = STATEMENT.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = []
        for pin, net in PIN.findall(connections):
            if not net:
                continue
            if net.startswith("{"):
                parts = [part for part in net[1:-1].split(",")]
                for index, part in enumerate(parts):
                    pins.append((f"{pin}[{len(parts) - 1 - index}]", net_key(part)))
            else:
                pins.append((pin, net_key(net)))
        if not pins and "." in connections:
            fail(f"{path}: no pin of {name} parsed")
        instances.append((sta_name(name.strip()), pins))
    return instances


def new_codes(used):
    alphabet = [chr(code) for code in range(33, 127)]
    number = 0
    while True:
        value = number
        code = "~"
        while True:
            code += alphabet[value % 94]
            value //= 94
            if not value:
                break
        number += 1
        if code not in used:
            yield code


def main():
    parser = argparse.ArgumentParser(description="rewrite a netlist simulation's VCD with one variable per cell pin")
    parser.add_argument("vcd")
    parser.add_argument("output")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", default="batam_pcs")
    parser.add_argument("--scope", required=True, help="scope of the netlist in the trace, dot separated")
    parser.add_argument("--start-ns", type=float, default=None, help="drop every change before this time")
    arguments = parser.parse_args()

    instances = read_netlist(arguments.netlist, arguments.module)
    scope = arguments.scope.split(".")

    # variables that the simulator wrote directly in the netlist's scope
    source = open(arguments.vcd)
    header = []
    path = []
    scalars = {}
    vectors = {}
    used_codes = set()
    for line in source:
        header.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            path.append(words[2])
        elif words[0] == "$upscope":
            path.pop()
        elif words[0] == "$var":
            used_codes.add(words[3])
            if path != scope:
                continue
            width, code, name = int(words[2]), words[3], words[4]
            if width == 1:
                scalars[name] = code
            else:
                bits = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                if not bits:
                    fail(f"no range on vector {name}: {line.strip()}")
                vectors[name] = (code, int(bits.group(1)), int(bits.group(2)))
        elif words[0] == "$enddefinitions":
            break
    else:
        fail(f"{arguments.vcd} has no $enddefinitions")
    header_text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header_text)
    if not match:
        fail("no $timescale in the header")
    unit = int(match.group(1)) * UNITS[match.group(2)]
    if not scalars:
        fail(f"no variable in scope {arguments.scope}")

    # nets to codes; a bit of a vector port gets a code of its own
    codes = new_codes(used_codes)
    bit_codes = {}
    split = {}

    def code_of(net):
        if net in scalars:
            return scalars[net]
        bus = re.match(r"^(\S+)\[(\d+)\]$", net)
        if bus and bus.group(1) in vectors:
            vector_code, left, right = vectors[bus.group(1)]
            bit = int(bus.group(2))
            if net not in bit_codes:
                bit_codes[net] = next(codes)
                position = left - bit if left >= right else bit - left
                split.setdefault(vector_code, []).append((position, left - right + 1 if left >= right else right - left + 1, bit_codes[net]))
            return bit_codes[net]
        return None

    lines = [f"$timescale {match.group(1)}{match.group(2)} $end\n"]
    lines += [f"$scope module {name} $end\n" for name in scope]
    pins = 0
    untraced = {}
    for name, connections in instances:
        lines.append(f"$scope module {name} $end\n")
        for pin, net in connections:
            code = code_of(net)
            if code is None:
                untraced[net] = untraced.get(net, 0) + 1
                continue
            lines.append(f"$var wire 1 {code} {pin} $end\n")
            pins += 1
        lines.append("$upscope $end\n")
    lines += ["$upscope $end\n"] * len(scope)
    lines.append("$enddefinitions $end\n")

    wanted = set(scalars[name] for name in scalars) | set(split)
    start = None if arguments.start_ns is None else round(arguments.start_ns * 1e-9 / unit)
    state = {}
    previous = {}
    opened = start is None
    now = 0
    changes = 0

    def expand(code, value):
        out = []
        for position, width, bit_code in split[code]:
            padded = value.rjust(width, "0" if value[0] in "01" else value[0])
            bit = padded[position]
            if previous.get(bit_code) != bit:
                previous[bit_code] = bit
                out.append(f"{bit}{bit_code}\n")
        return out

    with open(arguments.output, "w") as target:
        target.writelines(lines)
        for line in source:
            if line.startswith("#"):
                try:
                    now = int(line[1:])
                except ValueError:
                    fail(f"unparsed time line: {line.strip()}")
                if not opened and now > start:
                    target.write(f"#{start}\n$dumpvars\n")
                    for code, value in state.items():
                        if code in split:
                            target.writelines(expand(code, value))
                        else:
                            target.write(f"{value}{code}\n")
                    target.write("$end\n")
                    opened = True
                if opened:
                    target.write(line)
                continue
            text = line.strip()
            if not text or text.startswith("$"):
                continue
            if text[0] in "bB":
                parts = text.split()
                if len(parts) != 2:
                    fail(f"unparsed vector change: {text}")
                value, code = parts[0][1:].lower(), parts[1]
            elif text[0] in "rR":
                continue
            elif text[0] in "01xXzZ":
                value, code = text[0].lower(), text[1:]
            else:
                fail(f"unparsed line: {text}")
            if code not in wanted:
                continue
            if not opened:
                state[code] = value
                continue
            if code in split:
                target.writelines(expand(code, value))
            else:
                target.write(f"{value}{code}\n")
            changes += 1
    if not opened:
        fail(f"{arguments.vcd} ends at {now}, before the start {start}")

    total = pins + sum(untraced.values())
    print(f"power_vcd: {len(instances)} instances, {pins} of {total} connected pins traced, "
          f"{len(untraced)} nets not in the trace, window {start if start is not None else 0} to {now}, {changes} changes")
    if untraced:
        sample = sorted(untraced, key=untraced.get, reverse=True)[:5]
        print(f"power_vcd: nets not in the trace, most pins first: {' '.join(sample)}")


if __name__ == "__main__":
    main()
