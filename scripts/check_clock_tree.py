"""Insertion and skew of each clock tree, per partition or across the hierarchy per lane.

Every sink of a group counts, registers and macro clock pins alike. Insertion
is the latest arrival from the clock port, and skew the spread of the latest
arrivals, both at the corner that the table was measured at.
"""

import argparse
import re
import sys
from collections import defaultdict

from clock_tables import number, read_table

parser = argparse.ArgumentParser()
parser.add_argument("sinks")
parser.add_argument("--group", choices=["partition", "lane"], default="partition",
                    help="lane: each lclkN with its partition's sinks and the top's own")
parser.add_argument("--clocks", default=".*", help="clocks to judge, as a regular expression")
parser.add_argument("--max-insertion", type=float, required=True, help="ps")
parser.add_argument("--max-skew", type=float, required=True, help="ps")
arguments = parser.parse_args()

groups = defaultdict(list)
untimed = []
for row in read_table(arguments.sinks):
    if not re.fullmatch(arguments.clocks, row["clock"]):
        continue
    late = number(row["late"])
    if late is None:
        untimed.append(row["pin"])
        continue
    if arguments.group == "lane":
        lane = re.fullmatch(r"lclk(\d+)", row["clock"])
        own = not row["partition"].startswith("u_lane")
        if not lane or not (own or row["partition"] == f"u_lane{lane.group(1)}"):
            continue
        key = f"lane {lane.group(1)}"
    else:
        key = f"{row['partition']} {row['clock']}"
    groups[key].append((late, row["pin"]))

if not groups:
    sys.exit("check_clock_tree: no sinks matched")
failures = len(untimed)
for pin in untimed[:5]:
    print(f"FAIL untimed sink {pin}")
print(f"{'group':24} {'sinks':>6} {'first':>8} {'last':>8} {'skew':>7}")
for key in sorted(groups):
    arrivals = sorted(groups[key])
    first, last = arrivals[0][0], arrivals[-1][0]
    skew = last - first
    verdict = "ok"
    if last > arguments.max_insertion or skew > arguments.max_skew:
        verdict = "FAIL"
        failures += 1
    print(f"{key:24} {len(arrivals):6d} {first:8.1f} {last:8.1f} {skew:7.1f}  {verdict}"
          f"  (last at {arrivals[-1][1]})")
print(f"limits: insertion {arguments.max_insertion} ps, skew {arguments.max_skew} ps")
if failures:
    sys.exit(f"check_clock_tree: {failures} groups over the limits")
