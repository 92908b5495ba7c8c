"""Utilization of a finished layout: standard cells over the core less its macros.

Fill and tap cells are left out, and decap cells too; buffers of the tree and
of repair count.
"""

import argparse
import sys

from check_floorplan import parse_lef_sizes
from def_components import read_components

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--max-percent", type=float, required=True)
arguments = parser.parse_args()

sizes = parse_lef_sizes(arguments.lef)
layout = read_components(arguments.def_file)
cell_area = macro_area = 0.0
missing = set()
for name, (master, _, _, _) in layout.components.items():
    if master.startswith(("FILLER", "TAPCELL", "DECAP")):
        continue
    if master not in sizes:
        missing.add(master)
        continue
    width, height = sizes[master]
    if height > 2.0:
        macro_area += width * height
    else:
        cell_area += width * height
if missing:
    sys.exit(f"check_utilization: no LEF size for {sorted(missing)[:5]}")
x0, y0, x1, y1 = layout.core
free = (x1 - x0) * (y1 - y0) - macro_area
share = 100.0 * cell_area / free
print(f"cells {cell_area:.1f} um2 in {free:.1f} um2 of core outside macros: {share:.1f}%")
print(f"limit: at most {arguments.max_percent}%")
if share > arguments.max_percent:
    sys.exit(f"check_utilization: {share:.1f}%")
