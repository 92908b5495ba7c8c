# A level's hand-off GDS opened in KLayout: its top cell, die, layers and every
# master that its DEF places; exits 1 on any finding.
# klayout -zz -r open_gds.py -rd gds=G -rd def_file=D -rd level=L -rd empty="A B" -rd out=SUMMARY
import re
import sys

import pya

findings = []
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    findings.append("top cells %s, not %s" % (" ".join(tops), level))
top = layout.cell(level)

# die and placed masters from the DEF
masters = set()
die = None
in_components = False
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            masters.add(line.split()[2])

if top is not None:
    box = top.dbbox()
    if die is None or abs(box.width() - die.width()) > 1e-3 or abs(box.height() - die.height()) > 1e-3:
        findings.append("cell box %s against die %s" % (box, die))

# Only the named macros, which have no layout, may stand empty.
allowed_empty = set(empty.split())
missing = sorted(name for name in masters if layout.cell(name) is None)
hollow = sorted(name for name in masters if layout.cell(name) is not None and layout.cell(name).is_empty()
                and name not in allowed_empty)
if missing:
    findings.append("%d placed masters missing, such as %s" % (len(missing), missing[0]))
if hollow:
    findings.append("%d placed masters empty, such as %s" % (len(hollow), hollow[0]))

layers = sorted("%d/%d" % (layout.get_info(index).layer, layout.get_info(index).datatype)
                for index in layout.layer_indexes())
placed = 0
if top is not None:
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        placed += 1
        iterator.next()

verdict = "FAIL (%s)" % "; ".join(findings) if findings else "pass"
line = "%s gds: top %s, %.3f x %.3f um, %d cells, %d placed masters, %d instances in all levels, %d layers, %s" % (
    level, " ".join(tops), top.dbbox().width() if top else 0, top.dbbox().height() if top else 0, layout.cells(),
    len(masters), placed, len(layers), verdict)
with open(out, "w") as summary:
    summary.write(line + "\n")
    summary.write("layers " + " ".join(layers) + "\n")
print(line)
sys.exit(1 if findings else 0)
