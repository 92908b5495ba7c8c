"""Placed standard cells of a level's DEF, counted by the step that added them."""

import argparse
import re
import sys

# Names of cells added after synthesis, by the step that makes them. A cell
# that no rule takes fails the count, so a new kind of buffer is seen at once.
CLASSES = [
    ("hold", "hold repair", r"hold\d+"),
    ("setup", "setup rebuffering and remapping", r"(rebuffer|remap)\d+"),
    ("repair", "slew, capacitance and wire length repair", r"(load_slew|max_cap|max_length|wire)\d+"),
    ("ports", "port buffers", r"(input|output)\d+|scan_out_buffer_\d+|scan_enable_port\d+"),
    ("clock", "clock tree", r"clkbuf_\w+|clock_(delay|leaf_root|macro_buffer)_\w+"),
    ("lockups", "scan lockup latches", r"scan_lockup_\d+_\d+"),
    ("eco", "ECO logic", r"eco\d+_\d+"),
    ("spares", "spare cells for metal-only changes and their tie cells", r"spare_\d+_\w+"),
]
# Spares count as spares before their tie cells count as ties.
SPARE = dict((key, pattern) for key, _, pattern in CLASSES)["spares"]
SYNTHESIZED = re.compile(r"_\d+_|.*[.$].*")
TIE_MASTER = re.compile(r"TIE(HI|LO)x\w+")
LEFT_OUT_MASTER = re.compile(r"(FILLER|DECAP|TAPCELL)\w*")
CELL_MASTER = re.compile(r"\w+_ASAP7_75t_(L|R|SL)")
ORDER = ["synthesized"] + [key for key, _, _ in CLASSES] + ["ties"]
LABELS = dict([("synthesized", "synthesized logic")] + [(key, label) for key, label, _ in CLASSES]
              + [("ties", "tie cells")])


def components(path):
    entries = []
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return entries
            if inside:
                entry += " " + line.strip()
                if entry.rstrip().endswith(";"):
                    words = entry.split()
                    placed = re.search(r"\+\s*(PLACED|FIXED)\b", entry) is not None
                    entries.append((words[1], words[2], placed))
                    entry = ""
    sys.exit(f"{path}: no COMPONENTS section")


def classify(name, master):
    if re.fullmatch(SPARE, name):
        return "spares"
    if TIE_MASTER.fullmatch(master):
        return "ties"
    for key, _, pattern in CLASSES:
        if re.fullmatch(pattern, name):
            return key
    if SYNTHESIZED.fullmatch(name):
        return "synthesized"
    return None


def read_table(path):
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("\t")
            if len(words) >= 2 and words[1].strip().isdigit():
                counts[words[0]] = int(words[1])
    if "placed" not in counts:
        sys.exit(f"{path}: no placed count")
    return counts


parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--level", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--partition", help="the partition's own table, for the flat total")
parser.add_argument("--copies", type=int, default=4)
arguments = parser.parse_args()

counts = dict.fromkeys(ORDER, 0)
macros = {}
unknown = []
unplaced = []
for name, master, placed in components(arguments.def_file):
    if LEFT_OUT_MASTER.fullmatch(master):
        continue
    if not CELL_MASTER.fullmatch(master):
        macros[master] = macros.get(master, 0) + 1
        continue
    if not placed:
        unplaced.append(name)
        continue
    kind = classify(name, master)
    if kind is None:
        unknown.append(f"{name} ({master})")
    else:
        counts[kind] += 1
if unknown:
    sys.exit(f"cell_classes: {len(unknown)} cells of no class, such as {', '.join(unknown[:5])}")
if unplaced:
    sys.exit(f"cell_classes: {len(unplaced)} cells not placed, such as {', '.join(unplaced[:5])}")

placed = sum(counts.values())
if placed == 0:
    sys.exit(f"cell_classes: no standard cells in {arguments.def_file}")
rows = [(key, counts[key], LABELS[key]) for key in ORDER]
rows.append(("placed", placed, "placed standard cells, fill, decap and taps left out"))
for master, count in sorted(macros.items()):
    rows.append((f"macro {master}", count, "macros, not counted above"))
if arguments.partition:
    partition = read_table(arguments.partition)
    flat = arguments.copies * partition["placed"] + placed
    rows.append(("flat", flat, f"{arguments.copies} x {partition['placed']} partition cells and {placed} own"))

with open(arguments.out, "w") as handle:
    handle.write(f"# {arguments.level}: placed cells by class, from {arguments.def_file}\n")
    for key, count, label in rows:
        handle.write(f"{key}\t{count}\t{label}\n")
for key, count, label in rows:
    print(f"{key:12s} {count:8d}  {label}")
