"""Share of the registers that sit behind a regional gate, per level."""

import argparse
import sys
from collections import Counter

from clock_tables import read_table

parser = argparse.ArgumentParser()
parser.add_argument("sinks")
parser.add_argument("--min-percent", type=float, required=True)
arguments = parser.parse_args()

# A register with several clocks is listed once for each; count it once.
seen = {}
for row in read_table(arguments.sinks):
    if row["kind"] == "register":
        seen[row["pin"]] = (row["partition"], row["region"] != "ungated")
totals, gated = Counter(), Counter()
for partition, behind_gate in seen.values():
    totals[partition] += 1
    gated[partition] += behind_gate

failures = 0
for partition in sorted(totals):
    share = 100.0 * gated[partition] / totals[partition]
    verdict = "ok" if share >= arguments.min_percent else "FAIL"
    failures += verdict == "FAIL"
    print(f"{partition:10} {gated[partition]:6d} of {totals[partition]:6d} registers gated, {share:5.1f}%  {verdict}")
print(f"limit: at least {arguments.min_percent}%")
if failures:
    sys.exit(f"check_gated_share: {failures} levels under the limit")
