import argparse
import sys

from netlist_cells import count_masters

parser = argparse.ArgumentParser(description="share of SLVT cells in a mapped netlist")
parser.add_argument("netlist")
parser.add_argument("--top", default="batam_pcs")
parser.add_argument("--limit", type=float, default=20.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

masters = count_masters(arguments.netlist, arguments.top)
cells = {name: count for name, count in masters.items() if "_ASAP7_75t_" in name}
unknown = sorted(name for name in masters if name not in cells and not name.startswith("fakeram"))
if unknown:
    sys.exit(f"cells of no known threshold voltage: {', '.join(unknown[:5])}")
total = sum(cells.values())
slvt = sum(count for name, count in cells.items() if name.endswith("_SL"))
share = 100.0 * slvt / total

print(f"SLVT {slvt} of {total} standard cells")
print(f"FIGURE slvt_share_pct {share:.1f}")
if share > arguments.limit:
    sys.exit(f"SLVT share {share:.1f}% is above {arguments.limit:.0f}%")
