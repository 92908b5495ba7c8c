#!/usr/bin/env python3
"""Signal pins of a routed DEF as a table of layer and shape in database units."""

import argparse
import re
import sys

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("def_file")
parser.add_argument("--source", help="the run or release the DEF belongs to")
parser.add_argument("--compare", help="a table of this kind that every pin must match")
args = parser.parse_args()

units = None
pins = []
section = False
current = None
for line in open(args.def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("PINS "):
        section = True
    elif line.startswith("END PINS"):
        break
    elif section:
        match = PIN.match(line)
        if match:
            special = "USE POWER" in match.group(3) or "USE GROUND" in match.group(3) or "SPECIAL" in match.group(3)
            current = None if special else {"name": match.group(1).replace("\\", "")}
            if current is not None:
                pins.append(current)
        if current is None:
            continue
        layer = LAYER.search(line)
        if layer:
            if "layer" in current:
                sys.exit(f"pin_table: {current['name']} has more than one shape")
            current["layer"] = layer.group(1)
            current["box"] = [int(value) for value in layer.groups()[1:]]
        placed = PLACED.search(line)
        if placed:
            if placed.group(3) != "N":
                sys.exit(f"pin_table: {current['name']} has orientation {placed.group(3)}")
            current["at"] = (int(placed.group(1)), int(placed.group(2)))

if units is None or not pins:
    sys.exit(f"pin_table: no units or no signal pins in {args.def_file}")

rows = {}
for pin in pins:
    if "layer" not in pin or "at" not in pin:
        sys.exit(f"pin_table: {pin['name']} is not placed")
    x1, y1, x2, y2 = pin["box"]
    x, y = pin["at"]
    rows[pin["name"]] = (pin["layer"], x + x1, y + y1, x + x2, y + y2)

if args.compare:
    expected = {}
    for line in open(args.compare):
        if line.startswith("#") or line.startswith("pin\t"):
            continue
        name, layer, *box = line.split()
        expected[name] = (layer, *(int(value) for value in box))
    missing = sorted(set(expected) - set(rows))
    extra = sorted(set(rows) - set(expected))
    moved = sorted(name for name in set(rows) & set(expected) if rows[name] != expected[name])
    for name in moved[:10]:
        print(f"FAIL {name}: {rows[name]} against {expected[name]}")
    if missing or extra or moved:
        sys.exit(f"FAIL pins: {len(moved)} moved, {len(missing)} missing, {len(extra)} extra against {args.compare}")
    print(f"PASS pins: all {len(rows)} signal pins as in {args.compare}")
    sys.exit(0)

if not args.source:
    sys.exit("pin_table: give --source or --compare")
print(f"# signal pins of {args.source}, written by scripts/pin_table.py from its routed DEF")
print(f"# shapes in database units of {units} per um")
print("pin\tlayer\tx1\ty1\tx2\ty2")
for name, (layer, x1, y1, x2, y2) in rows.items():
    print(f"{name}\t{layer}\t{x1}\t{y1}\t{x2}\t{y2}")
