"""The top's own SLVT cells by region and clock domain, from the sessions of scripts/slvt_cells.tcl."""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from rst_tables import list_table

INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:SL|R|L))\s+\\?(\S+)\s*\(", re.M)
LEFT_OUT = re.compile(r"(TAPCELL|FILLER|DECAP)")
CLOCK_TREE = re.compile(r"clkbuf_\w+|clock_(delay|leaf_root|macro_buffer)_\w+")
PORT_BUFFER = re.compile(r"(input|output)\d+|scan_out_buffer_\d+")
LANE_CLOCK = re.compile(r"lclk(\d)")
PORT_CLASSES = [(r"in\d_", "west inputs"), (r"out\d_", "east outputs"), (r"tent\d_", "tentative decisions"),
                (r"final\d_", "final decisions"), (r"ring_", "ring"), (r"scan_", "scan")]
GROUPS = ("engine", "sram", "ports", "other")
LABELS = {"engine": "engine (aclk)", "sram": "SRAM pointers and write paths (lclkN)", "ports": "port buffers",
          "other": "other"}


def instances(path):
    if not Path(path).is_file():
        sys.exit(f"slvt_regions: missing {path}")
    found = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        if not LEFT_OUT.match(match.group(1)):
            found[match.group(2)] = match.group(1)
    if not found:
        sys.exit(f"slvt_regions: no cells in {path}")
    return found


def read_session(path, slvt):
    if not Path(path).is_file():
        sys.exit(f"slvt_regions: missing {path}")
    with open(path) as table:
        rows = {row["cell"]: row for row in csv.DictReader(table, delimiter="\t")}
    missing = sorted(set(slvt) - set(rows))
    extra = sorted(set(rows) - set(slvt))
    if missing:
        sys.exit(f"slvt_regions: {path} misses {len(missing)} SLVT cells of the netlist, such as {missing[0]}")
    if extra:
        sys.exit(f"slvt_regions: {path} has {len(extra)} cells that are not SLVT in the netlist, such as {extra[0]}")
    for row in rows.values():
        row["slack"] = None if row["slack"] == "-" else float(row["slack"])
    return rows


def is_port(name):
    return "/" not in name and "." not in name and "$" not in name


def place(name, row):
    """Group and detail of a cell, from its name and the worst setup path through it."""
    if CLOCK_TREE.fullmatch(name):
        return "other", "clock tree"
    if PORT_BUFFER.fullmatch(name):
        port = row["startpoint"] if is_port(row["startpoint"]) else row["endpoint"]
        if row["slack"] is None:
            return "ports", "untimed"
        return "ports", next((label for pattern, label in PORT_CLASSES if re.match(pattern, port)), "other ports")
    launch, capture = row["launch_clock"], row["capture_clock"]
    if row["slack"] is None:
        return "other", "no timed path"
    if launch != capture:
        return "other", "crossings"
    if launch == "aclk":
        return "engine", "aclk"
    if LANE_CLOCK.fullmatch(launch):
        if is_port(row["startpoint"]) or is_port(row["endpoint"]):
            return "other", "port paths (lclkN)"
        return "sram", launch
    return "other", launch


def origin(name, synthesized):
    if name in synthesized:
        return "synthesis" if synthesized[name].endswith("_SL") else "swapped"
    return "added"


def slack_text(values):
    if not values:
        return "-"
    return f"{min(values):+.1f} / {statistics.median(values):+.1f}"


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="the top's routed netlist")
parser.add_argument("--synth", required=True, help="the top's synthesized netlist")
parser.add_argument("--view", required=True, help="session with the lanes' views at SS")
parser.add_argument("--flat", required=True, help="flat session at SS")
parser.add_argument("--run", required=True)
parser.add_argument("--rst", type=Path)
arguments = parser.parse_args()

cells = instances(arguments.netlist)
synthesized = instances(arguments.synth)
slvt = {name: master for name, master in cells.items() if master.endswith("_SL")}
if not slvt:
    sys.exit(f"slvt_regions: no SLVT cells in {arguments.netlist}")
view = read_session(arguments.view, slvt)
flat = read_session(arguments.flat, slvt)

# The view session's worst path places each cell, as the top is laid out and
# signed off with the lanes' views.
groups = defaultdict(list)
details = defaultdict(list)
for name in slvt:
    group, detail = place(name, view[name])
    groups[group].append(name)
    details[(group, detail)].append(name)

total = len(cells)
print(f"run {arguments.run}: {len(slvt)} SLVT of {total} cells at the top ({100 * len(slvt) / total:.1f}%), "
      f"{sum(1 for master in synthesized.values() if master.endswith('_SL'))} SLVT of {len(synthesized)} after synthesis")
print("worst setup at SS through the group's SLVT cells, worst / median (ps)")
header = ["group", "SLVT cells", "share of SLVT", "share of cells", "from synthesis", "swapped in layout",
          "added in layout", "slack, lanes' views", "slack, flat"]
print(" | ".join(header))
rows = []
for group in GROUPS:
    names = groups.get(group, [])
    counts = {kind: sum(1 for name in names if origin(name, synthesized) == kind) for kind in ("synthesis", "swapped", "added")}
    row = [LABELS[group], f"{len(names):,}", f"{100 * len(names) / len(slvt):.1f}%", f"{100 * len(names) / total:.1f}%",
           f"{counts['synthesis']:,}", f"{counts['swapped']:,}", f"{counts['added']:,}",
           slack_text([view[name]["slack"] for name in names if view[name]["slack"] is not None]),
           slack_text([flat[name]["slack"] for name in names if flat[name]["slack"] is not None])]
    rows.append(row)
    print(" | ".join(row))
detail_rows = []
print("\nby detail")
for (group, detail), names in sorted(details.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1])):
    row = [LABELS[group], detail, f"{len(names):,}",
           slack_text([view[name]["slack"] for name in names if view[name]["slack"] is not None]),
           slack_text([flat[name]["slack"] for name in names if flat[name]["slack"] is not None])]
    detail_rows.append(row)
    print(" | ".join(row))

if arguments.rst:
    text = [f".. Generated by scripts/slvt_regions.py ({arguments.run}).\n",
            list_table("The top's SLVT cells by region and clock domain, slack at SS (ps, worst / median)", header, rows),
            list_table("The same by clock or port class (ps, worst / median)",
                       ["group", "clock or port", "SLVT cells", "slack, lanes' views", "slack, flat"], detail_rows)]
    arguments.rst.write_text("\n".join(text))
