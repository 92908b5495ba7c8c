"""Opens a hand-off spare table against the hand-off DEF: every spare there, and nothing else."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--table", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--level", required=True)
arguments = parser.parse_args()

table = {}
with open(arguments.table) as handle:
    lines = [line.rstrip("\n") for line in handle if not line.startswith("#")]
if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
    sys.exit(f"open_spares: {arguments.table} has no header line")
for line in lines[1:]:
    fields = line.split("\t")
    if len(fields) != len(lines[0].split("\t")):
        sys.exit(f"open_spares: unparsed line in {arguments.table}: {line}")
    table[fields[0]] = fields[1]

placed = {}
inside = False
entry = ""
with open(arguments.def_file) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                words = entry.split()
                if words[1].startswith("spare_"):
                    placed[words[1]] = (words[2], re.search(r"\+\s*(PLACED|FIXED)\b", entry) is not None)
                entry = ""

problems = []
for name, cell in sorted(table.items()):
    if name not in placed:
        problems.append(f"{name} is not in the layout")
    elif placed[name][0] != cell:
        problems.append(f"{name} is {placed[name][0]} in the layout, {cell} in the table")
    elif not placed[name][1]:
        problems.append(f"{name} is not placed")
for name in sorted(set(placed) - set(table)):
    problems.append(f"{name} is in the layout but not in the table")
if not table:
    problems.append("the table lists no spare")

verdict = "FAIL" if problems else "ok"
print(f"spares {arguments.level}: {len(table)} in the table, {len(placed)} in the layout  {verdict}")
for problem in problems[:10]:
    print(f"  {problem}")
sys.exit(1 if problems else 0)
