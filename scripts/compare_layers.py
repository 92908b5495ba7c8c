# Every GDS layer of a changed layout against its base, flattened from the top
# cell: shapes merged and compared by XOR, labels by text and place. Exits 1
# when a frozen layer differs or either file can't be read.
# klayout -zz -r compare_layers.py -rd base=A.gds -rd changed=B.gds -rd lyp=KIT.lyp [-rd free_from=V1]
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

# Layers from free_from up the metal stack (V1, M2, V2 and on) may change in a
# metal-only ECO. Every other layer, named or not, is frozen.
free_from = globals().get("free_from", "V1")


def stack_index(word):
    match = re.fullmatch(r"([MV])(\d+)", word)
    if not match:
        return None
    return 2 * int(match.group(2)) + (1 if match.group(1) == "V" else 0)


names = {}
for entry in ElementTree.parse(lyp).getroot().iter("properties"):
    source = entry.findtext("source") or ""
    match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
    if match:
        words = (entry.findtext("name") or "").split()
        # names read "19 / 0 M1 drawing"
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:])


def frozen(key):
    words = names.get(key, "").split()
    index = stack_index(words[0]) if words else None
    return index is None or index < stack_index(free_from)


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit("%s: %d top cells" % (path, len(tops)))
    return layout, tops[0]


base_layout, base_top = read(base)
changed_layout, changed_top = read(changed)
if base_top.name != changed_top.name or base_layout.dbu != changed_layout.dbu:
    sys.exit("top cells %s and %s, units %g and %g" % (base_top.name, changed_top.name,
                                                      base_layout.dbu, changed_layout.dbu))


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


def flattened(layout, top, index):
    if index is None:
        return pya.Region(), []
    region = pya.Region(top.begin_shapes_rec(index))
    texts = sorted((text.string, text.x, text.y) for text in pya.Texts(top.begin_shapes_rec(index)).each())
    return region, texts


base_keys = layer_keys(base_layout)
changed_keys = layer_keys(changed_layout)
rows = []
failed = []
extent = pya.Box()
for key in sorted(set(base_keys) | set(changed_keys)):
    base_region, base_texts = flattened(base_layout, base_top, base_keys.get(key))
    changed_region, changed_texts = flattened(changed_layout, changed_top, changed_keys.get(key))
    base_count = base_region.count() + len(base_texts)
    changed_count = changed_region.count() + len(changed_texts)
    difference = base_region ^ changed_region
    if not difference.is_empty() or base_texts != changed_texts:
        same = "no"
    elif base_count != changed_count:
        same = "merged"
    else:
        same = "yes"
    area = difference.area() * base_layout.dbu ** 2
    extent += difference.bbox()
    rows.append(["%d/%d" % key, names.get(key) or "-", "yes" if frozen(key) else "no",
                 str(base_count), str(changed_count), same, "%.6f" % area if same == "no" else ""])
    if same == "no" and frozen(key):
        failed.append("%d/%d" % key)

header = ["layer", "name", "frozen", "shapes base", "shapes changed", "identical", "XOR um2"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
for row in [header] + rows:
    print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print()
print("base %s, changed %s, top cell %s" % (base, changed, base_top.name))
print("identical: yes = same shapes; merged = same merged geometry from other shapes (a via's pad inside a pin)")
if not extent.empty():
    print("differences within (%.3f, %.3f) to (%.3f, %.3f) um" % tuple(
        value * base_layout.dbu for value in (extent.left, extent.bottom, extent.right, extent.top)))
if failed:
    print("FAIL: frozen layers differ: %s" % " ".join(failed))
    sys.exit(1)
print("PASS: %d of %d layers frozen, every one identical; %d free layers changed" % (
    sum(1 for row in rows if row[2] == "yes"), len(rows), sum(1 for row in rows if row[2] == "no" and row[5] != "yes")))
