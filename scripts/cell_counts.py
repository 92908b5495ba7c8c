"""Cell counts of a flat ASAP7 netlist: total, registers, clock gates, threshold shares."""

import re
import sys
from collections import Counter

SLVT_LIMIT_PCT = 35.0

netlist, top = sys.argv[1], sys.argv[2]
cell = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(", re.M)
text = open(netlist).read()
start = text.find(f"module {top}")
if start < 0:
    sys.exit(f"module {top} not found in {netlist}")
end = text.find("endmodule", start)
body = text[start:end]

flavors = Counter()
kinds = Counter()
for match in cell.finditer(body):
    name, flavor = match.groups()
    flavors[flavor] += 1
    if re.match(r"(DFF|SDF|DLL|DHL)", name):
        kinds["registers"] += 1
    elif name.startswith("ICG"):
        kinds["clock_gates"] += 1
    elif name.startswith(("TIEHI", "TIELO")):
        kinds["ties"] += 1
macros = len(re.findall(r"^\s*(fakeregfile_\w+|rce_lane)\s+\S+\s*\(", body, re.M))

total = sum(flavors.values())
print(f"level {top}")
print(f"cells {total}")
for kind in ("registers", "clock_gates", "ties"):
    print(f"{kind} {kinds[kind]}")
print(f"macros {macros}")
for flavor, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * flavors[flavor] / total if total else 0.0
    print(f"vt_{label} {flavors[flavor]} {share:.1f}%")
slvt = 100.0 * flavors["SL"] / total if total else 0.0
if slvt > SLVT_LIMIT_PCT:
    sys.exit(f"SLVT share {slvt:.1f}% is over {SLVT_LIMIT_PCT}%")
