"""Setup and hold of every regional gate's enable against the gate's own propagated clock."""

import argparse
import sys

from clock_tables import number, read_table

parser = argparse.ArgumentParser()
parser.add_argument("gates")
arguments = parser.parse_args()

failures = 0
worst_setup = worst_hold = None
rows = read_table(arguments.gates)
for row in rows:
    setup, hold = number(row["enable_setup"]), number(row["enable_hold"])
    if setup is None or hold is None:
        print(f"FAIL {row['gate']}: enable not timed")
        failures += 1
        continue
    if setup < 0 or hold < 0:
        print(f"FAIL {row['gate']}: setup {setup:.1f} ps, hold {hold:.1f} ps")
        failures += 1
    if worst_setup is None or setup < worst_setup[0]:
        worst_setup = (setup, row["gate"])
    if worst_hold is None or hold < worst_hold[0]:
        worst_hold = (hold, row["gate"])
if worst_setup:
    print(f"{len(rows)} gates; worst enable setup {worst_setup[0]:.1f} ps ({worst_setup[1]}), "
          f"worst hold {worst_hold[0]:.1f} ps ({worst_hold[1]})")
if failures:
    sys.exit(f"check_gate_enables: {failures} gates fail")
