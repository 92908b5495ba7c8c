"""Spare cells of a routed level against its spare plan."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--level", required=True)
parser.add_argument("--plan", required=True, help="the level's spare_plan.tsv")
parser.add_argument("--config", required=True, help="the level's config.mk, for SPARE_CELLS")
parser.add_argument("--summary", required=True, help="summary.tsv of scripts/measure_spares.tcl")
parser.add_argument("--table", required=True, help="spares.tsv of scripts/measure_spares.tcl")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"spare_check: {arguments.level}: {message}")


def read_rows(path, columns):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader((line for line in handle if not line.startswith("#")), delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in columns):
        fail(f"{path} has no rows or lacks a column of {', '.join(columns)}")
    return rows


# plan: cluster count, distance limit and the least spare flops of each domain
clusters = None
limit = None
min_flops = {}
for row in read_rows(arguments.plan, ["item", "name", "value"]):
    try:
        if row["item"] == "clusters":
            clusters = int(row["value"])
        elif row["item"] == "max_distance_um":
            limit = float(row["value"])
        elif row["item"] == "min_flops":
            min_flops[row["name"]] = int(row["value"])
        else:
            fail(f"{arguments.plan}: unknown item {row['item']}")
    except (TypeError, ValueError):
        fail(f"{arguments.plan}: {row['item']} {row['name']} has no number")
if not clusters or limit is None or not min_flops:
    fail(f"{arguments.plan} must give clusters, max_distance_um and at least one min_flops")

# SPARE_CELLS of the level's configuration, one cluster's worth
try:
    with open(arguments.config) as handle:
        config = handle.read().replace("\\\n", " ")
except OSError as error:
    fail(f"cannot read {arguments.config}: {error.strerror}")
match = re.search(r"^\s*(?:export\s+)?SPARE_CELLS\s*[:?]?=(.*)$", config, re.MULTILINE)
if not match or not match.group(1).split():
    fail(f"no SPARE_CELLS in {arguments.config}")
per_cluster = {}
for entry in match.group(1).split():
    cell, _, number = entry.partition(":")
    if not number.isdigit():
        fail(f"{arguments.config}: SPARE_CELLS entry {entry} is not CELL:COUNT")
    per_cluster[cell] = per_cluster.get(cell, 0) + int(number)
expected = {cell: number * clusters for cell, number in per_cluster.items()}

# the session's summary and table
summary = {}
for row in read_rows(arguments.summary, ["item", "name", "value", "x_um", "y_um"]):
    summary.setdefault(row["item"], {})[row["name"]] = row
for item in ["rows", "clusters", "ties", "count", "distance", "misnamed", "unnamed", "unlabelled",
             "clock_differs", "untraced_registers"]:
    if item not in summary:
        fail(f"{arguments.summary} has no {item} line")


def number(item, name="-"):
    try:
        return float(summary[item][name]["value"])
    except (KeyError, ValueError):
        fail(f"{arguments.summary}: {item} {name} has no number")


table = read_rows(arguments.table, ["instance", "cell", "x_um", "y_um", "region", "clock", "clock_nearby"])

lines = []
failures = 0


def verdict(check, name, plan, found, where, good):
    global failures
    failures += not good
    lines.append((check, name, plan, found, where, "ok" if good else "FAIL"))


verdict("rows", "-", "> 0", f"{number('rows'):.0f}", "", number("rows") > 0)
verdict("clusters", "-", str(clusters), f"{number('clusters'):.0f}", "", number("clusters") == clusters)
for cell in sorted(set(expected) | set(summary["count"])):
    found = number("count", cell) if cell in summary["count"] else 0
    verdict("count", cell, str(expected.get(cell, 0)), f"{found:.0f}", "", found == expected.get(cell, 0))
for cell in sorted(expected):
    if cell not in summary["distance"]:
        verdict("distance", cell, f"<= {limit:.1f}", "none", "", False)
        continue
    row = summary["distance"][cell]
    distance = number("distance", cell)
    verdict("distance", cell, f"<= {limit:.1f}", f"{distance:.2f}", f"({float(row['x_um']):.2f}, {float(row['y_um']):.2f})",
            distance <= limit)
flops = summary.get("flops", {})
for clock in sorted(set(min_flops) | set(flops)):
    found = number("flops", clock) if clock in flops else 0
    least = min_flops.get(clock)
    verdict("flops", clock, "-" if least is None else f">= {least}", f"{found:.0f}", "",
            least is not None and found >= least)
for item in ["misnamed", "unnamed", "unlabelled"]:
    verdict(item, "-", "0", f"{number(item):.0f}", "", number(item) == 0)
listed = sum(number("count", cell) for cell in summary["count"]) + number("ties")
verdict("table", "-", f"{listed:.0f}", str(len(table)), "", len(table) == listed)

widths = [max(len(line[column]) for line in lines + [("check", "name", "plan", "found", "at", "")])
          for column in range(6)]
print(f"{arguments.level}: spares against {arguments.plan}, {sum(per_cluster.values())} cells a cluster")
for line in [("check", "name", "plan", "found", "at", "")] + lines:
    print("  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip())
print(f"ties {number('ties'):.0f}, spare flops whose recorded clock differs from their nearby registers' "
      f"{number('clock_differs'):.0f}, registers without a traced clock {number('untraced_registers'):.0f}")
recorded = summary.get("flops_recorded", {})
if recorded:
    print("spare flops by recorded clock: " + ", ".join(f"{clock} {float(row['value']):.0f}"
                                                     for clock, row in sorted(recorded.items())))
if failures:
    fail(f"{failures} of {len(lines)} checks failed")
print(f"{arguments.level}: all {len(lines)} checks passed")
