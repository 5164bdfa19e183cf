import os
import re
import subprocess
import sys
from pathlib import Path

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLD_VOLTAGES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
MACROS = ["fakeram7_128x64", "fakeram7_256x32"]
CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")

# the latch is transparent while CLK is low, as the kit's statetable gives, which read_liberty leaves out
CLOCK_GATE_MODEL = """module {name} (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def cell_types(netlist_text):
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", re.M)
    types = set()
    for match in instance.finditer(netlist_text):
        if match.group(1) not in ("module", "input", "output", "wire", "assign"):
            types.add(match.group(1))
    return types


def liberty_files(platform, suffixes):
    files = []
    for suffix in sorted(suffixes):
        voltage = THRESHOLD_VOLTAGES[suffix]
        for group in LIBERTY_GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{voltage}_SS_nldm_*.lib*"))
            found = [path for path in found if "FAKE" not in path.name]
            if not found:
                fail(f"no {group} {voltage} liberty file under {platform}")
            files.append(found[0])
    return files


def unconnected_cells(netlist_text, names):
    empty = set()
    for name in names:
        pattern = re.compile(rf"^\s*{name}\s+\S+\s*\(\s*\)\s*;", re.M)
        total = len(re.findall(rf"^\s*{name}\s", netlist_text, re.M))
        if total and len(pattern.findall(netlist_text)) == total:
            empty.add(name)
    return empty


def write_models(netlist, out_dir):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    text = Path(netlist).read_text()
    used = cell_types(text)
    macros = used & set(MACROS)
    cells = used - macros - {"batam_pcs"}
    unknown = [name for name in cells if not CELL_NAME.match(name)]
    if unknown:
        fail(f"cells of no known kind in {netlist}: {' '.join(sorted(unknown))}")
    suffixes = {CELL_NAME.match(name).group(1) for name in cells}

    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    generated = out_dir / "liberty_cells.v"
    commands = []
    for path in liberty_files(platform, suffixes):
        commands.append(f"read_liberty -ignore_miss_func {path}")
    commands.append(f"write_verilog -noattr {generated}")
    script = out_dir / "liberty_cells.ys"
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys read_liberty: {result.stderr.strip()[-400:]}")

    models = generated.read_text()
    defined = set(re.findall(r"^module\s+(\S+?)\s*\(", models, re.M))

    # clock gates get the latch model; physical cells with no pins get empty modules
    extra = []
    for name in sorted(cells - defined):
        if name.startswith("ICG"):
            extra.append(CLOCK_GATE_MODEL.format(name=name))
    missing = cells - defined - {name for name in cells if name.startswith("ICG")}
    empty = unconnected_cells(text, missing)
    for name in sorted(empty):
        extra.append(f"module {name} ();\nendmodule\n")
    missing -= empty
    if missing:
        fail(f"no model for {' '.join(sorted(missing))}")

    cell_file = out_dir / "asap7_cells.v"
    cell_file.write_text("`timescale 1ns/1ps\n" + models + "\n" + "\n".join(extra))
    project = Path(__file__).resolve().parent.parent
    files = [cell_file] + [project / "tb" / "models" / f"{name}.v" for name in sorted(macros)]
    for path in files:
        if not path.exists():
            fail(f"missing model {path}")
    return [str(path) for path in files]
