"""Hold cells of a routed netlist, counted by the pin that each chain ends at."""

import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--prefix", default="hold", help="instance name prefix of the hold cells")
parser.add_argument("--list", action="store_true", help="print each hold cell with its end pins")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
start = text.find(f"module {arguments.top}")
if start < 0:
    sys.exit(f"hold_ends: module {arguments.top} not found in {arguments.netlist}")
body = text[start:text.find("endmodule", start)]

name = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
statement = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({name})\s*\((.*?)\);", re.M | re.S)
connection = re.compile(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)")
net_token = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?")

masters = {}
pins_of_net = defaultdict(list)
output_of = {}
for match in statement.finditer(body):
    master, instance, ports = match.group(1), match.group(2).strip(), match.group(3)
    if master in ("module", "input", "output", "wire", "assign", "inout"):
        continue
    masters[instance] = master
    for pin, expression in connection.findall(ports):
        tokens = net_token.findall(expression)
        for index, token in enumerate(tokens):
            net = token.strip()
            bit = f"{pin}[{len(tokens) - 1 - index}]" if expression.strip().startswith("{") else pin
            pins_of_net[net].append((instance, bit))
            if pin in ("Y", "Q", "QN") and not master.startswith("fakeregfile"):
                output_of[(instance, pin)] = net

holds = sorted(instance for instance in masters if instance.startswith(arguments.prefix))
if not holds:
    sys.exit(f"hold_ends: no cell named {arguments.prefix}* in {arguments.top}")


def buffer(instance):
    return re.match(r"(BUF|HB)", masters.get(instance, "")) is not None


def ends(instance):
    found, queue, seen = [], [instance], set()
    while queue:
        cell = queue.pop()
        if cell in seen:
            continue
        seen.add(cell)
        net = output_of.get((cell, "Y"))
        if net is None:
            continue
        for load, pin in pins_of_net[net]:
            if load == cell:
                continue
            if buffer(load) and (load, "Y") in output_of:
                queue.append(load)
            else:
                found.append((load, pin))
    return found


def kind(instance, pin):
    master = masters.get(instance, "")
    if master.startswith("fakeregfile"):
        return "register file"
    if master == "rce_lane":
        return "lane pin"
    if re.match(r"(DFF|SDF|DHL|DLL)", master):
        return "register SI" if pin == "SI" else "register D"
    if master.startswith("ICG"):
        return "clock gate"
    return "logic"


classes = Counter()
for hold in holds:
    found = ends(hold)
    kinds = sorted({kind(*end) for end in found}) or ["port"]
    classes[" + ".join(kinds)] += 1
    if arguments.list:
        print(hold, " ".join(f"{load}/{pin}" for load, pin in found) or "(port)")

print(f"{'end pins':32} {'hold cells':>10}")
for label, count in classes.most_common():
    print(f"{label:32} {count:10d}")
print(f"{'total':32} {len(holds):10d}")
