"""Spread of the regional gates' clock-pin arrivals in each clock domain,
with the gates of every level of the hierarchy together."""

import argparse
import sys
from collections import defaultdict

from clock_tables import number, read_table

parser = argparse.ArgumentParser()
parser.add_argument("gates")
parser.add_argument("--max-spread", type=float, required=True, help="ps")
arguments = parser.parse_args()

domains = defaultdict(list)
failures = 0
for row in read_table(arguments.gates):
    arrival = number(row["clock_late"])
    if arrival is None:
        print(f"FAIL {row['gate']} has no clock arrival")
        failures += 1
        continue
    domains[row["clock"]].append((arrival, row["partition"], row["gate"]))

if not domains:
    sys.exit("check_gate_arrivals: no gate in the table")

print(f"{'clock':8} {'gates':>5} {'blocks':>6} {'first':>8} {'last':>8} {'spread':>7}")
for clock, arrivals in sorted(domains.items()):
    arrivals.sort()
    spread = arrivals[-1][0] - arrivals[0][0]
    blocks = len({partition for _, partition, _ in arrivals})
    verdict = "ok"
    if spread > arguments.max_spread:
        verdict = "FAIL"
        failures += 1
    first = arrivals[0][2]
    last = arrivals[-1][2]
    print(f"{clock:8} {len(arrivals):5d} {blocks:6d} {arrivals[0][0]:8.1f} {arrivals[-1][0]:8.1f} "
          f"{spread:7.1f}  {verdict}  (first {first}, last {last})")
print(f"limit: {arguments.max_spread} ps")
if failures:
    sys.exit(f"check_gate_arrivals: {failures} domains over the limit")
