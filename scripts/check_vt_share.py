"""Share of SLVT cells in a netlist, physical-only cells left out."""

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--max-percent", type=float, required=True)
arguments = parser.parse_args()

counts = Counter()
for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(SL|R|L)\s+\\?\S+\s*\(", open(arguments.netlist).read(), re.M):
    if re.match(r"(TAPCELL|FILLER|DECAP)", match.group(1)):
        continue
    counts[match.group(2)] += 1
total = sum(counts.values())
if total == 0:
    sys.exit(f"check_vt_share: no cells in {arguments.netlist}")
for flavor in ("L", "R", "SL"):
    print(f"{flavor + 'VT':5} {counts[flavor]:7d} {100.0 * counts[flavor] / total:5.1f}%")
share = 100.0 * counts["SL"] / total
print(f"limit: SLVT at most {arguments.max_percent}%")
if share > arguments.max_percent:
    sys.exit(f"check_vt_share: SLVT {share:.1f}%")
