"""Widths of the channels between the partitions of a top-level layout.

A channel is the gap between two partitions that face each other with no
other macro between them; abutting partitions have none.
"""

import argparse
import sys

from check_floorplan import parse_lef_sizes
from def_components import read_components

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--partition", required=True, help="master name of the partition")
parser.add_argument("--max-width", type=float, required=True, help="um")
arguments = parser.parse_args()

sizes = parse_lef_sizes(arguments.lef)
layout = read_components(arguments.def_file)
boxes = {}
macros = {}
for name, (master, x, y, orientation) in layout.components.items():
    if master not in sizes or sizes[master][1] <= 2.0:
        continue
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = (x, y, x + width, y + height)
    macros[name] = box
    if master == arguments.partition:
        boxes[name] = box
if len(boxes) < 2:
    sys.exit(f"check_channels: {len(boxes)} instances of {arguments.partition}")


def between(a, b, axis):
    """Another macro in the gap between a and b along the axis."""
    low = a[axis + 2] if a[axis + 2] <= b[axis] else b[axis + 2]
    high = b[axis] if a[axis + 2] <= b[axis] else a[axis]
    other = 1 - axis
    for box in macros.values():
        if box in (a, b):
            continue
        if box[axis] < high and box[axis + 2] > low and \
                box[other] < min(a[other + 2], b[other + 2]) and box[other + 2] > max(a[other], b[other]):
            return True
    return False


failures = 0
channels = 0
names = sorted(boxes)
for index, first in enumerate(names):
    for second in names[index + 1:]:
        a, b = boxes[first], boxes[second]
        for axis in (0, 1):
            other = 1 - axis
            overlap = min(a[other + 2], b[other + 2]) - max(a[other], b[other])
            if overlap <= 0:
                continue
            gap = max(b[axis] - a[axis + 2], a[axis] - b[axis + 2])
            if gap < 0 or between(a, b, axis):
                continue
            channels += 1
            verdict = "ok" if gap <= arguments.max_width else "FAIL"
            failures += verdict == "FAIL"
            direction = "east-west" if axis == 0 else "north-south"
            print(f"{first} - {second}: {gap:.2f} um {direction}  {verdict}")
if channels == 0:
    sys.exit("check_channels: no channel between partitions found")
print(f"limit: at most {arguments.max_width} um")
if failures:
    sys.exit(f"check_channels: {failures} channels too wide")
