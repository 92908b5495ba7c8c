#!/usr/bin/env python3
"""Signal pins of a LEF macro counted by edge, interface and layer."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("lef")
parser.add_argument("groups", nargs="+", metavar="NAME=REGEX",
                    help="interfaces in order; a pin goes to the first whose pattern matches its name")
args = parser.parse_args()

groups = []
for group in args.groups:
    name, _, pattern = group.partition("=")
    groups.append((name, re.compile(pattern)))

text = open(args.lef).read()
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
if size is None:
    sys.exit(f"{args.lef}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

counts = collections.Counter()
unmatched = []
pins = re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M)
for match in pins:
    name, body = match.groups()
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = re.search(r"LAYER (\S+)", body).group(1)
    x0, y0, x1, y1 = map(float, re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+)", body).groups())
    edge = min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))[1]
    group = next((g for g, pattern in groups if pattern.match(name)), None)
    if group is None:
        unmatched.append(name)
        continue
    counts[(edge, group, layer)] += 1

if unmatched:
    sys.exit(f"{len(unmatched)} pins in no group, first {unmatched[0]}")
if not counts:
    sys.exit(f"{args.lef}: no signal pins")

print("edge\tinterface\tlayer\tpins")
for key in sorted(counts):
    print(*key, counts[key], sep="\t")
edges = collections.Counter()
for (edge, _, _), number in counts.items():
    edges[edge] += number
for edge in sorted(edges):
    print(edge, "all", "all", edges[edge], sep="\t")
