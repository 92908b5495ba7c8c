"""Congestion map of a global route: routing guides over the free tracks of each tile.

Every net whose guide runs along a layer through a tile takes one track of
that layer there. A tile's
free tracks are its length across the layer's direction over the pitch, less
the router's reserve, and none where a macro's obstruction covers the layer.
The picture shows the fullest layer of each tile; the table gives each
layer's tiles over 80% and 100%.

python3 congestion_map.py --guide route.guide --def 5_1_grt.def --tech TECH.lef \
    --lef MACRO.lef ... --png map.png
"""

import argparse
import re
import struct
import zlib
from collections import defaultdict

from def_components import read_components

parser = argparse.ArgumentParser()
parser.add_argument("--guide", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--png", required=True)
parser.add_argument("--tile", type=float, default=2.0, help="um")
parser.add_argument("--reserve", type=float, default=0.2, help="share of tracks the router keeps back")
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()

# layers: direction and pitch
layers = {}
current = None
for line in open(arguments.tech):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER" and re.fullmatch(r"M\d", words[1]):
        current = words[1]
        layers[current] = {}
    elif current and words[:1] == ["DIRECTION"]:
        layers[current]["direction"] = words[1]
    elif current and words[:1] == ["PITCH"]:
        layers[current]["pitch"] = float(words[1])
    elif current and words[:1] == ["END"] and words[1:2] == [current]:
        current = None
routing = [name for name in sorted(layers) if "pitch" in layers[name] and name != "M1"
           and int(name[1:]) <= int(arguments.top_layer[1:])]

# macros: size and the metal layers that their obstructions cover
macros = {}
for path in arguments.lef:
    name = None
    in_obstruction = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            name = words[1]
            macros[name] = {"size": None, "blocked": set()}
        elif name and words[:1] == ["SIZE"]:
            macros[name]["size"] = (float(words[1]), float(words[3]))
        elif name and words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"] and re.fullmatch(r"M\d", words[1]):
            macros[name]["blocked"].add(words[1])

layout = read_components(arguments.def_file)
x0, y0, x1, y1 = 0.0, 0.0, layout.core[2] + layout.core[0], layout.core[3] + layout.core[1]
tile = arguments.tile
columns = int(x1 / tile) + 1
rows = int(y1 / tile) + 1

blocked = defaultdict(set)
outlines = []
for master, x, y, orientation in layout.components.values():
    if master not in macros or not macros[master]["size"]:
        continue
    width, height = macros[master]["size"]
    outlines.append((x, y, x + width, y + height))
    for column in range(int(x / tile), int((x + width) / tile) + 1):
        for row in range(int(y / tile), int((y + height) / tile) + 1):
            # A tile counts as covered when the macro takes most of it.
            covered_x = min(x + width, (column + 1) * tile) - max(x, column * tile)
            covered_y = min(y + height, (row + 1) * tile) - max(y, row * tile)
            if covered_x > tile / 2 and covered_y > tile / 2:
                blocked[(column, row)] |= macros[master]["blocked"]

# Guides: a net that runs along a layer through a tile takes one of its
# tracks there. Guides of one gcell (pin access and vias) are left out.
demand = defaultdict(int)
units = layout.units
net = None
taken = set()
with open(arguments.guide) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
            taken = set()
            continue
        if len(words) != 5 or words[4] not in layers or "direction" not in layers[words[4]]:
            continue
        layer = words[4]
        left, bottom, right, top = (int(value) / units for value in words[:4])
        horizontal = layers[layer]["direction"] == "HORIZONTAL"
        along, across = (right - left, top - bottom) if horizontal else (top - bottom, right - left)
        if along < 1.5 * across:
            continue
        for column in range(int(left / tile), int((right - 1e-6) / tile) + 1):
            for row in range(int(bottom / tile), int((top - 1e-6) / tile) + 1):
                if (layer, column, row) not in taken:
                    taken.add((layer, column, row))
                    demand[(layer, column, row)] += 1

capacity = {name: tile / layers[name]["pitch"] * (1 - arguments.reserve) for name in routing}
usage = [[0.0] * columns for _ in range(rows)]
over = {name: [0, 0, 0] for name in routing}
for (layer, column, row), count in demand.items():
    if layer not in capacity or column >= columns or row >= rows:
        continue
    free = 0.0 if layer in blocked[(column, row)] else capacity[layer]
    ratio = count / free if free else 2.0
    usage[row][column] = max(usage[row][column], ratio)
    over[layer][0] += ratio > 0.8
    over[layer][1] += ratio > 1.0
    over[layer][2] += 1

print(f"{'layer':6} {'tiles used':>10} {'over 80%':>9} {'over 100%':>10}")
for name in routing:
    used, above, full = over[name][2], over[name][0], over[name][1]
    print(f"{name:6} {used:10d} {above:9d} {full:10d}")


def color(ratio):
    """White to yellow to red up to 100%, purple over it."""
    if ratio > 1.0:
        return (128, 0, 128)
    if ratio < 0.5:
        level = ratio / 0.5
        return (255, 255, int(255 * (1 - level)))
    level = (ratio - 0.5) / 0.5
    return (255, int(255 * (1 - level)), 0)


scale = 3
width, height = columns * scale, rows * scale
pixels = [[color(usage[rows - 1 - py // scale][px // scale]) for px in range(width)] for py in range(height)]
for left, bottom, right, top in outlines:
    for px in range(int(left / tile * scale), min(width, int(right / tile * scale) + 1)):
        for y in (bottom, top):
            py = height - 1 - min(height - 1, int(y / tile * scale))
            pixels[py][px] = (60, 60, 60)
    for py_value in range(int(bottom / tile * scale), min(height, int(top / tile * scale) + 1)):
        py = height - 1 - py_value
        for x in (left, right):
            pixels[py][min(width - 1, int(x / tile * scale))] = (60, 60, 60)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(arguments.png, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(raw, 6)))
    image.write(chunk(b"IEND", b""))
print(f"wrote {arguments.png}: {columns} x {rows} tiles of {tile} um")
