import argparse
import re
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_models import write_models

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\];.,:{}=]")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
PASS_THROUGH = {"BUF": 0, "HB": 0, "INV": 1}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def fail(message):
    print(f"SCAN SHIFT FAIL {message}")
    sys.exit(1)


def net_name(tokens, position):
    name = tokens[position].lstrip("\\")
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        name += f"[{tokens[position + 1]}]"
        position += 3
    return name, position


def parse_netlist(path):
    # instances as {name: (cell, {pin: [nets]})}, and the assigns
    tokens = TOKEN.findall(Path(path).read_text())
    instances = {}
    aliases = []
    position = 0
    statement_start = True
    while position < len(tokens):
        token = tokens[position]
        if token == ";":
            statement_start = True
            position += 1
            continue
        if not statement_start:
            position += 1
            continue
        statement_start = False
        if token == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                fail(f"unparsed assign to {left}")
            right, position = net_name(tokens, position + 1)
            aliases.append((left, right))
            continue
        if token in KEYWORDS or token == ")":
            continue
        if position + 2 >= len(tokens) or tokens[position + 2] != "(":
            continue
        cell = token
        name = tokens[position + 1].lstrip("\\")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"unparsed connection of {name} near '{tokens[position]}'")
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while depth or tokens[position] != ")":
                token = tokens[position]
                if token == "{":
                    depth += 1
                    position += 1
                elif token == "}":
                    depth -= 1
                    position += 1
                elif token == ",":
                    position += 1
                elif "'" in token:
                    nets.append(token)
                    position += 1
                else:
                    net, position = net_name(tokens, position)
                    nets.append(net)
            position += 1
            pins[pin] = nets
        position += 1
        instances[name] = (cell, pins)
    return instances, aliases


def pass_through(cell, pins):
    for prefix, inversion in PASS_THROUGH.items():
        if cell.startswith(prefix):
            return inversion

    # the output gate that holds scan_out low outside scan mode
    if cell.startswith("AND2") and len(pins.get("B", [])) == 1 and behind_buffers(pins["B"][0]) == "scan_mode":
        return 0
    return None


# the net that drives a net through buffers
DRIVERS = {}


def behind_buffers(net):
    for _ in range(8):
        if net not in DRIVERS:
            return net
        cell, pins = DRIVERS[net]
        if not cell.startswith("BUF") or len(pins.get("A", [])) != 1:
            return net
        net = pins["A"][0]
    return net


class Netlist:
    def __init__(self, path):
        self.instances, aliases = parse_netlist(path)
        if aliases:
            fail(f"{len(aliases)} assign statements in {path}, first {aliases[0][0]} = {aliases[0][1]}")
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if len(pins.get("Y", [])) == 1:
                DRIVERS[pins["Y"][0]] = (cell, pins)
            for pin in ("SI", "SE", "A"):
                if pin in pins and len(pins[pin]) == 1:
                    self.loads[pins[pin][0]].append((name, pin))
        self.scan_flops = sorted(name for name, (cell, pins) in self.instances.items() if SCAN_FLOP.match(cell))

    def reach(self, net, pin_name):
        # pins of one name behind buffers and inverters, with their inversion
        found = []
        outputs = []
        visited = set()
        queue = [(net, 0)]
        while queue:
            net, parity = queue.pop()
            if net in visited:
                continue
            visited.add(net)
            if net.startswith("scan_out["):
                outputs.append((net, parity))
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                inversion = pass_through(cell, pins)
                if pin == pin_name and (pin_name != "SI" or SCAN_FLOP.match(cell)):
                    found.append((name, parity))
                elif pin == "A" and inversion is not None and "Y" in pins:
                    queue.append((pins["Y"][0], parity ^ inversion))
        return found, outputs

    def chains(self, count):
        ports = sorted({int(net[8:-1]) for (cell, pins) in self.instances.values() for nets in pins.values()
                        for net in nets if re.fullmatch(r"scan_in\[\d+\]", net)})
        if ports != list(range(count)):
            fail(f"scan_in ports in use are {ports}, expected 0 to {count - 1}")
        chains = []
        placed = {}
        for chain in range(count):
            members = []
            parity = 0
            net = f"scan_in[{chain}]"
            while True:
                found, outputs = self.reach(net, "SI")
                if len(found) + len(outputs) != 1:
                    where = members[-1] if members else f"scan_in[{chain}]"
                    fail(f"chain {chain} after {where}: net {net} reaches {len(found)} scan inputs and "
                         f"{len(outputs)} scan outputs")
                if outputs:
                    port, inversion = outputs[0]
                    if port != f"scan_out[{chain}]":
                        fail(f"chain {chain} ends on {port}")
                    if not members:
                        fail(f"chain {chain} has no flops")
                    parity ^= inversion
                    break
                flop, inversion = found[0]
                if flop in placed:
                    fail(f"{flop} is reached again by chain {chain}, already on chain {placed[flop]}")
                placed[flop] = chain
                members.append(flop)

                # the flop samples SI and drives QN, so every stage inverts
                parity ^= inversion ^ 1
                cell, pins = self.instances[flop]
                if "QN" not in pins:
                    fail(f"{flop} ({cell}) has no QN connection")
                net = pins["QN"][0]
            chains.append((members, parity))
        missing = [flop for flop in self.scan_flops if flop not in placed]
        if missing:
            fail(f"{len(missing)} scan flops on no chain, first {missing[0]}")
        return chains

    def enables_off_scan_en(self):
        found, _ = self.reach("scan_en", "SE")
        reached = {name for name, parity in found if parity == 0}
        inverted = {name for name, parity in found if parity == 1}
        gates = [name for name, (cell, pins) in self.instances.items() if cell.startswith("ICG")]
        return [name for name in self.scan_flops + gates if name not in reached or name in inverted]


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    return result.returncode, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a netlist and shift patterns through them")
    parser.add_argument("netlist")
    parser.add_argument("--out", default="build/sims/scan_shift")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--length-error", type=int, default=0,
                        help="added to every expected chain length, to show that the simulation fails")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    netlist = Netlist(arguments.netlist)
    if not netlist.scan_flops:
        fail(f"no scan flops in {arguments.netlist}")
    # spare flops are kept out of the chains on purpose
    plain = sorted(name for name, (cell, pins) in netlist.instances.items()
                   if PLAIN_FLOP.match(cell) and not name.startswith("spare_"))
    spares = sum(1 for name, (cell, pins) in netlist.instances.items()
                 if PLAIN_FLOP.match(cell) and name.startswith("spare_"))
    print(f"scan shift: {spares} spare flops left out of the chains")
    if plain:
        fail(f"{len(plain)} flops or latches without scan, first {plain[0]}")
    chains = netlist.chains(arguments.chains)
    unreached = netlist.enables_off_scan_en()
    if unreached:
        fail(f"{len(unreached)} scan enable pins not driven by scan_en, first {unreached[0]}")
    lengths = [len(members) for members, parity in chains]
    print(f"scan shift: {len(netlist.scan_flops)} scan flops on {len(chains)} chains of {min(lengths)} to "
          f"{max(lengths)}, traced in {time.time() - start:.1f} s")

    # chain table for the bench: parity in bit 16, length below
    with open(out / "chains.txt", "w") as table, open(out / "chains.hex", "w") as memory:
        for index, (members, parity) in enumerate(chains):
            table.write(f"{index} {len(members)} {parity} {members[0]} {members[-1]}\n")
            memory.write(f"{(parity << 16) | (len(members) + arguments.length_error):05x}\n")

    models = write_models(arguments.netlist, out / "models")
    bench = Path(__file__).resolve().parent.parent / "tb" / "scan_shift_tb.v"
    binary = out / "scan_shift.vvp"
    code, seconds = run(["iverilog", "-g2005", "-o", str(binary), "-s", "scan_shift_tb", str(bench),
                         arguments.netlist] + models, out / "build.log", arguments.timeout)
    if code:
        print(Path(out / "build.log").read_text()[-2000:])
        fail(f"iverilog exited with {code}")
    print(f"scan shift: built in {seconds:.0f} s")
    code, seconds = run(["vvp", "-n", str(binary), f"+chains={out / 'chains.hex'}", f"+count={len(chains)}"],
                        out / "sim.log", arguments.timeout)
    lines = [line for line in Path(out / "sim.log").read_text().splitlines() if "$finish called" not in line]
    for line in lines:
        if "FAIL" in line or "PASS" in line or line.startswith("chain"):
            print(line)
    print(f"scan shift: simulated in {seconds:.0f} s")
    if code or not lines or lines[-1].strip() != "SCAN SHIFT PASS" or any("FAIL" in line for line in lines):
        fail(f"simulation did not pass, see {out / 'sim.log'}")


if __name__ == "__main__":
    main()
