import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "parameter", "localparam"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")


def count_masters(path, top):
    """Instances of each master in the top module of a mapped Verilog netlist."""
    masters = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                inside = re.match(r"module\s+" + re.escape(top) + r"\b", line.strip()) is not None
                continue
            if words[0] == "endmodule":
                inside = False
                continue
            if not inside or words[0] in KEYWORDS:
                continue
            match = INSTANCE.match(line.rstrip())
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        sys.exit(f"{path}: no instances of module {top} found")
    return masters
