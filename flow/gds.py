import argparse
import collections
import os
import re
import subprocess
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lyt", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--log", required=True)
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--allow-empty", default="fakeram.*")
args = parser.parse_args()

# components and routed vias of the def
design = None
masters = collections.Counter()
vias = set()
section = None
with open(args.def_file) as lines:
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN":
            design = words[1]
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            masters[words[2]] += 1
        elif section in ("NETS", "SPECIALNETS"):
            for name in re.findall(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s()]*)", line):
                if name not in ("NEW", "MASK", "RECT", "VIRTUAL"):
                    vias.add(name)
if design is None:
    sys.exit(f"{args.def_file}: no DESIGN statement")

# stream with the flow's own merge script
command = ["klayout", "-zz",
           "-rd", f"design_name={design}",
           "-rd", f"in_def={args.def_file}",
           "-rd", "in_files=" + " ".join(args.cells),
           "-rd", "seal_file=",
           "-rd", f"out_file={args.out}",
           "-rd", f"tech_file={args.lyt}",
           "-rd", "layer_map=",
           "-r", os.path.join(os.environ["FLOW_HOME"], "util", "def2stream.py")]
if os.path.exists(args.out):
    os.remove(args.out)
streamed = subprocess.run(command, env=dict(os.environ, GDS_ALLOW_EMPTY=args.allow_empty),
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(args.log, "w") as log:
    log.write(streamed.stdout)

failures = []
if streamed.returncode:
    failures.append(f"klayout exited with {streamed.returncode}")

# every warning stops the stage, since a lef that klayout can't find costs cells or vias with only a warning;
# the def's 1 nm unit on the 0.25 nm layout grid and the memories without layout are expected
expected = [r"DEF UNITS does not match reader DBU \(DEF UNITS is 1000 ",
            r"\[WARNING\] LEF Cell '[^']+' ignored\. Matches GDS_ALLOW_EMPTY\."]
for line in streamed.stdout.splitlines():
    if re.search(r"warning|error", line, re.IGNORECASE):
        if not any(re.search(pattern, line) for pattern in expected):
            failures.append(line.strip())

# cells stay instances, each with its layout, and each routed via has its shapes
if os.path.exists(args.out):
    layout = pya.Layout()
    layout.read(args.out)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        failures.append(f"top cells {tops}, expected {design}")
    top = layout.cell(design)
    placed = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            placed[name] += instance.size()
    for master in sorted(set(masters) | set(placed)):
        if placed[master] != masters[master]:
            failures.append(f"{master}: {masters[master]} in the def, {placed[master]} in the gds")
    allowed = re.compile(args.allow_empty)
    for master in sorted(masters):
        cell = layout.cell(master)
        if cell is not None and cell.is_empty() and not allowed.match(master):
            failures.append(f"{master}: no layout")
    for via in sorted(vias):
        cell = layout.cell("VIA_" + via)
        if cell is None or cell.is_empty():
            failures.append(f"via {via}: no shapes in the gds")
    print(f"{args.out}: {sum(placed.values())} instances of {len(placed)} cells, {len(vias)} via types")
else:
    failures.append(f"{args.out} not written")

for failure in failures[:20]:
    print(f"gds: {failure}", file=sys.stderr)
if len(failures) > 20:
    print(f"gds: and {len(failures) - 20} more", file=sys.stderr)
if failures:
    if os.path.exists(args.out):
        os.rename(args.out, args.out + ".failed")
    sys.exit(f"gds: {len(failures)} failures, see {args.log}")
