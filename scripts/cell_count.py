import argparse
import sys

from netlist_cells import count_masters

parser = argparse.ArgumentParser(description="cells of the synthesized netlist against the planned count")
parser.add_argument("netlist")
parser.add_argument("--top", default="batam_pcs")
parser.add_argument("--planned", type=int, default=50000)
parser.add_argument("--tolerance", type=float, default=20.0, help="percent either side of the planned count")
arguments = parser.parse_args()

masters = count_masters(arguments.netlist, arguments.top)
cells = sum(masters.values())
flops = sum(count for name, count in masters.items() if name.startswith(("DFF", "SDF")))
memories = sum(count for name, count in masters.items() if name.startswith("fakeram"))
share = 100.0 * cells / arguments.planned

print(f"cells {cells}, of which {flops} flops and {memories} memories")
print(f"FIGURE synth_cells {cells}")
print(f"FIGURE synth_cells_pct_of_plan {share:.1f}")
if abs(share - 100.0) > arguments.tolerance:
    sys.exit(f"cell count {cells} is {share:.1f}% of the planned {arguments.planned}, "
             f"outside {arguments.tolerance:.0f}% either side")
