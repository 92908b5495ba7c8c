"""Trunk plan tables of each clock domain, from trunk_layout.tcl's tables of
both levels and trunk_timing.tcl's of both corners."""

import argparse
import os
import sys
from collections import defaultdict

from clock_tables import number, read_table

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True, help="trunk_layout.tcl tables of the top")
parser.add_argument("--lane", required=True, help="trunk_layout.tcl tables of the partition")
parser.add_argument("--slow", required=True, help="trunk_timing.tcl table at SS")
parser.add_argument("--fast", required=True, help="trunk_timing.tcl table at FF")
parser.add_argument("--max-spread", type=float, required=True, help="ps")
parser.add_argument("--max-insertion", type=float, required=True, help="ps")
parser.add_argument("--run", required=True)
parser.add_argument("--command", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

CORNERS = (("slow", "SS"), ("fast", "FF"))
# The router writes wire next to a pin at the default width, as TAPER, so a
# trunk net shorter than this may have none on its rule.
PIN_ACCESS_UM = 1.0
problems = []

# layout of both levels
top_nodes = read_table(os.path.join(arguments.top, "nodes.tsv"))
top_nets = read_table(os.path.join(arguments.top, "nets.tsv"))
lane_nodes = read_table(os.path.join(arguments.lane, "nodes.tsv"))
lane_nets = read_table(os.path.join(arguments.lane, "nets.tsv"))
top_rules = read_table(os.path.join(arguments.top, "rules.tsv"))
lane_rules = read_table(os.path.join(arguments.lane, "rules.tsv"))
partitions = {row["name"]: row for row in read_table(os.path.join(arguments.top, "partitions.tsv"))}
top_banks = read_table(os.path.join(arguments.top, "banks.tsv"))
lane_banks = read_table(os.path.join(arguments.lane, "banks.tsv"))


def place(partition, x, y):
    """A point of the partition in the top's coordinates."""
    if partition is None:
        return x, y
    row = partitions[partition]
    left, bottom = float(row["x"]), float(row["y"])
    width, height = float(row["width"]), float(row["height"])
    orient = row["orient"]
    if orient == "R0":
        return left + x, bottom + y
    if orient == "MX":
        return left + x, bottom + height - y
    if orient == "MY":
        return left + width - x, bottom + y
    if orient == "R180":
        return left + width - x, bottom + height - y
    sys.exit(f"trunk_plan: {partition} is placed {orient}, which this script does not turn")


def lies_in(x, y):
    """Part of the top floorplan that a point of the top lies in."""
    boxes = {name: (float(row["x"]), float(row["y"]), float(row["x"]) + float(row["width"]),
                    float(row["y"]) + float(row["height"])) for name, row in partitions.items()}
    for name, box in boxes.items():
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return f"over {name}"
    if y > max(box[3] for box in boxes.values()):
        return "north strip"
    if x > max(box[2] for box in boxes.values()):
        return "east column"
    if x < min(box[0] for box in boxes.values()):
        return "west edge"
    above = [(box[1], name) for name, box in boxes.items() if box[1] >= y]
    return f"channel south of {min(above)[1]}"


# arrivals at both corners, by pin
timing = {}
for corner, _ in CORNERS:
    timing[corner] = read_table(getattr(arguments, corner))
arrival = {corner: {row["pin"]: number(row["late"]) for row in rows} for corner, rows in timing.items()}
if set(arrival["slow"]) != set(arrival["fast"]):
    problems.append("the two corners' tables do not list the same pins")
input_pin = {}
for row in timing["slow"]:
    if row["kind"] in ("trunk_buffer", "gate", "leaf_root"):
        input_pin[row["name"]] = row["pin"]
    if row["kind"] == "other":
        problems.append(f"{row['pin']} on {row['clock']} is neither tree cell nor sink")


tabulated = set()


def arrivals_of(name):
    tabulated.add(name)
    pin = input_pin.get(name)
    values = []
    for corner, label in CORNERS:
        value = arrival[corner].get(pin) if pin else None
        if value is None:
            problems.append(f"no {label} arrival at {name}")
        values.append(value)
    return values


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def um(value):
    return f"{value:.2f}"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell) if str(cell) != "" else "\\ "
            lines.append(f"   {'*' if index == 0 else ' '} - {text}")
    lines.append("")
    return lines


def wire_text(wire):
    if wire == "-":
        return "none"
    parts = []
    for pair in wire.split(","):
        layer, length = pair.split("=")
        if float(length) >= 0.05:
            parts.append(f"{layer} {float(length):.1f}")
    return ", ".join(parts) if parts else "pin access only"


def wire_total(wire):
    return 0.0 if wire == "-" else sum(float(pair.split("=")[1]) for pair in wire.split(","))


def longest_text(longest, partition):
    if longest == "-":
        return "-", "-"
    layer, start, end = longest.split(":")
    x0, y0 = place(partition, *map(float, start.split(",")))
    x1, y1 = place(partition, *map(float, end.split(",")))
    length = abs(x1 - x0) + abs(y1 - y0)
    if abs(y1 - y0) < 1e-6:
        run = f"{layer} {length:.1f} along y {um(y0)} (x {um(min(x0, x1))} to {um(max(x0, x1))})"
    else:
        run = f"{layer} {length:.1f} along x {um(x0)} (y {um(min(y0, y1))} to {um(max(y0, y1))})"
    where = f"inside {partition}" if partition else lies_in((x0 + x1) / 2, (y0 + y1) / 2)
    return run, where


def prefixed(partition, name):
    return f"{partition}/{name}" if partition else name


# Each top clock with the partition clocks that its trunk reaches.
domains = []
for row in top_nodes:
    if row["kind"] == "port":
        domains.append(row["clock"])
reached = defaultdict(list)
for row in top_nodes:
    if row["kind"] == "partition_pin":
        instance, pin = row["name"].split("/")
        reached[row["clock"]].append((instance, pin))


def level_nodes(clock, partition, lane_clock):
    """Trunk nodes of one level of a domain, named and placed as at the top."""
    source = lane_nodes if partition else top_nodes
    wanted = lane_clock if partition else clock
    nodes = []
    for row in source:
        if row["clock"] != wanted:
            continue
        x, y = place(partition, float(row["x"]), float(row["y"]))
        nodes.append(dict(row, name=prefixed(partition, row["name"]) if row["kind"] != "port" else row["name"],
                          parent=prefixed(partition, row["parent"]) if row["parent"] not in ("-", wanted) else row["parent"],
                          bank=prefixed(partition, row["bank"]) if row["bank"] != "-" else "-",
                          x=x, y=y, partition=partition))
    return nodes


def domain_tables(clock):
    lines = []
    stage = {clock: 0}
    levels = [(None, None)] + [(instance, pin) for instance, pin in sorted(reached[clock])]
    gates = []
    nets = []
    routing = {"nets": 0, "ruled": 0, "wire": 0.0, "on_rule": 0.0, "rules": set()}
    for partition, lane_clock in levels:
        nodes = level_nodes(clock, partition, lane_clock)
        if not nodes:
            problems.append(f"{clock}: no trunk in {partition or 'the top'}")
            continue
        rows = []
        for node in nodes:
            if node["kind"] == "port":
                if partition:
                    continue
                rows.append([0, f"port {clock}", "-", um(node["x"]), um(node["y"]), "-", "0.0", "0.0"])
                continue
            parent = node["parent"]
            if partition and parent == lane_clock:
                parent = f"{partition}/{lane_clock}"
            if node["kind"] == "partition_pin":
                stage[node["name"]] = stage.get(parent, 0)
                rows.append(["pin", node["name"], "-", um(node["x"]), um(node["y"]), parent, "-", "-"])
                continue
            stage[node["name"]] = stage.get(parent, 0) + 1
            slow, fast = arrivals_of(node["name"])
            if node["kind"] == "gate":
                gates.append((node, stage[node["name"]], slow, fast))
                continue
            label = node["name"] + (" (leaf root)" if node["kind"] == "leaf_root" else "")
            rows.append([stage[node["name"]], label, node["cell"], um(node["x"]), um(node["y"]), parent,
                         ps(slow), ps(fast)])
        where = "at the top" if partition is None else f"inside {partition} ({lane_clock})"
        lines += list_table(f"Trunk of {clock} {where}: stages, places and arrivals (ps) at the input",
                            ["stage", "instance", "cell", "x (um)", "y (um)", "fed by", "SS", "FF"], rows)
        gate_names = {row["name"] for row in (lane_nodes if partition else top_nodes) if row["kind"] == "gate"}
        for net in lane_nets if partition else top_nets:
            if net["clock"] != (lane_clock if partition else clock):
                continue
            if int(net["other_loads"]):
                problems.append(f"{prefixed(partition, net['net'])}: {net['other_loads']} loads on the trunk "
                                "that are neither tree cell nor partition pin")
            loads = [load for load in net["loads"].split(",") if load]
            gate_loads = [load for load in loads if load in gate_names]
            others = [prefixed(partition, load) for load in loads if load not in gate_names]
            if len(gate_loads) == 1:
                others.append(prefixed(partition, gate_loads[0]))
            elif gate_loads:
                others.append(f"{len(gate_loads)} gates")
            driver = net["driver"]
            driver = f"port {driver}" if driver == net["clock"] else prefixed(partition, driver)
            if partition and driver == f"port {lane_clock}":
                driver = f"pin {partition}/{lane_clock}"
            run, lies = longest_text(net["longest"], partition)
            name = prefixed(partition, net["net"])
            total, on_rule = wire_total(net["wire"]), float(net["rule_wire"])
            routing["nets"] += 1
            routing["wire"] += total
            routing["on_rule"] += on_rule
            if net["rule"] == "default":
                problems.append(f"{name}: trunk net on the default rule")
            else:
                routing["ruled"] += 1
                routing["rules"].add(net["rule"])
                if total >= PIN_ACCESS_UM and on_rule == 0:
                    problems.append(f"{name}: none of its {total:.1f} um of wire keeps rule {net['rule']}")
            nets.append([name, driver, ", ".join(others), wire_text(net["wire"]), run, lies, net["rule"],
                         f"{on_rule:.1f}"])
    lines += list_table(f"Trunk nets of {clock}: wire by layer, longest straight run and routing rule (um)",
                        ["net", "driver", "loads", "wire", "longest run", "lies in", "rule", "wire on the rule"],
                        nets)

    rows = []
    for node, gate_stage, slow, fast in sorted(gates, key=lambda item: (item[0]["partition"] or "", item[0]["name"])):
        rows.append([node["name"], node["cell"], node["bank"], um(node["x"]), um(node["y"]), gate_stage,
                     ps(slow), ps(fast)])
    if not rows:
        problems.append(f"{clock}: no regional gate")
    lines += list_table(f"Regional gates of {clock}: places and clock-pin arrivals (ps)",
                        ["instance", "cell", "bank", "x (um)", "y (um)", "stage", "SS", "FF"], rows)
    return lines, gates, routing


# sinks of each region, SRAM clock pins included
regions = defaultdict(lambda: {"register": 0, "macro": 0, "slow": [], "fast": []})
for row in timing["slow"]:
    if row["kind"] not in ("register", "macro"):
        continue
    region = regions[(row["clock"], row["region"])]
    region[row["kind"]] += 1
    for corner, label in CORNERS:
        value = arrival[corner].get(row["pin"])
        if value is None:
            problems.append(f"no {label} arrival at sink {row['pin']}")
            continue
        region[corner].append(value)


def region_tables(clock):
    rows = []
    keys = sorted((key for key in regions if key[0] == clock), key=lambda key: ("/" in key[1], key[1]))
    for key in keys:
        region = regions[key]
        name = key[1]
        partition = name.split("/")[0] if "/" in name else "top"
        label = f"ungated ({name})" if "clock_leaf_root_" in name else name
        if name == "-":
            label = "on the trunk"
            problems.append(f"{clock}: sinks on the trunk itself")
        cells = [partition, label, region["register"], region["macro"]]
        for corner, _ in CORNERS:
            values = region[corner]
            if not values:
                cells += ["-", "-", "-"]
                continue
            cells += [ps(min(values)), ps(sum(values) / len(values)), ps(max(values))]
        rows.append(cells)
    if not rows:
        problems.append(f"{clock}: no sinks")
    return list_table(f"Regions of {clock}: sink arrivals from the port (ps), earliest, mean and latest",
                      ["partition", "region", "registers", "SRAM pins", "SS earliest", "SS mean", "SS latest",
                       "FF earliest", "FF mean", "FF latest"], rows, [10, 30, 6, 5, 7, 7, 7, 7, 7, 7])


def header():
    return [f".. Generated by '{arguments.command}' (scripts/trunk_plan.py) in run {arguments.run}"
            " from the routed databases. Do not edit.", ""]


os.makedirs(arguments.out, exist_ok=True)
summary_gates = []
summary_insertion = []
summary_rules = []
for clock in domains:
    lines, gates, routing = domain_tables(clock)
    summary_rules.append([clock, ", ".join(sorted(routing["rules"])) or "default", routing["nets"], routing["ruled"],
                          f"{routing['wire']:.1f}", f"{routing['on_rule']:.1f}"])
    lines += region_tables(clock)
    with open(os.path.join(arguments.out, f"{clock}.rst"), "w") as handle:
        handle.write("\n".join(header() + lines))

    cells = [clock, f"{sum(1 for gate in gates if not gate[0]['partition'])} / "
                    f"{sum(1 for gate in gates if gate[0]['partition'])}"]
    verdict = "met"
    for index, (corner, label) in enumerate(CORNERS):
        values = [gate[2 + index] for gate in gates if gate[2 + index] is not None]
        if not values:
            cells += ["-", "-", "-"]
            verdict = "not measured"
            continue
        spread = max(values) - min(values)
        cells += [ps(min(values)), ps(max(values)), ps(spread)]
        if spread > arguments.max_spread:
            verdict = "over"
            problems.append(f"{clock}: gate arrivals spread {spread:.1f} ps at {label}, "
                            f"over {arguments.max_spread:.0f} ps")
    summary_gates.append(cells + [f"{arguments.max_spread:.0f}", verdict])

    sinks = [region for key, region in regions.items() if key[0] == clock]
    cells = [clock, sum(region["register"] for region in sinks), sum(region["macro"] for region in sinks)]
    verdict = "met"
    for corner, label in CORNERS:
        values = [value for region in sinks for value in region[corner]]
        if not values:
            cells += ["-", "-"]
            verdict = "not measured"
            continue
        cells += [ps(min(values)), ps(max(values))]
        if max(values) > arguments.max_insertion:
            verdict = "over"
            problems.append(f"{clock}: insertion {max(values):.1f} ps at {label}, over {arguments.max_insertion:.0f} ps")
    summary_insertion.append(cells + [f"{arguments.max_insertion:.0f}", verdict])

lines = header()
lines += list_table("Spread of the regional gates' clock-pin arrivals per domain, both levels (ps)",
                    ["domain", "gates (top / partitions)", "SS first", "SS last", "SS spread", "FF first", "FF last",
                     "FF spread", "target", "verdict"], summary_gates)
lines += list_table("Insertion per domain from the block's clock port, SRAM clock pins included (ps)",
                    ["domain", "registers", "SRAM pins", "SS earliest", "SS latest", "FF earliest", "FF latest",
                     "limit", "verdict"], summary_insertion)
lines += list_table("Routing rule of the trunk nets per domain, both levels (wire in um)",
                    ["domain", "rule", "trunk nets", "nets on the rule", "trunk wire", "wire on the rule"],
                    summary_rules)
with open(os.path.join(arguments.out, "summary.rst"), "w") as handle:
    handle.write("\n".join(lines))

# gate banks of both levels, the partitions' once for each placement
served = defaultdict(set)
for row in top_nodes:
    if row["bank"] != "-":
        served[row["bank"]].add(row["clock"])
for row in lane_nodes:
    if row["bank"] != "-":
        served[("lane", row["bank"])].add(row["clock"])
rows = []
for bank in top_banks:
    rows.append([bank["bank"], "top", um(float(bank["x0"])), um(float(bank["y0"])), um(float(bank["x1"])),
                 um(float(bank["y1"])), bank["cells"], ", ".join(sorted(served[bank["bank"]]))])
for partition in sorted(partitions):
    for bank in lane_banks:
        x0, y0 = place(partition, float(bank["x0"]), float(bank["y0"]))
        x1, y1 = place(partition, float(bank["x1"]), float(bank["y1"]))
        rows.append([f"{partition}/{bank['bank']}", partition, um(min(x0, x1)), um(min(y0, y1)), um(max(x0, x1)),
                     um(max(y0, y1)), bank["cells"], ", ".join(sorted(served[("lane", bank["bank"])]))])
lines = header() + list_table("Gate banks in the top's coordinates (um)",
                              ["bank", "level", "x0", "y0", "x1", "y1", "cells", "clocks"], rows)
with open(os.path.join(arguments.out, "banks.rst"), "w") as handle:
    handle.write("\n".join(lines))

print(f"{'domain':8} {'gates':>12} {'SS spread':>10} {'FF spread':>10} {'SS insertion':>13} {'FF insertion':>13}")
for gate_row, insertion_row in zip(summary_gates, summary_insertion):
    print(f"{gate_row[0]:8} {gate_row[1]:>12} {gate_row[4]:>10} {gate_row[7]:>10} {insertion_row[4]:>13} "
          f"{insertion_row[6]:>13}  {gate_row[-1]}, {insertion_row[-1]}")
print(f"targets: gate spread {arguments.max_spread:.0f} ps, insertion {arguments.max_insertion:.0f} ps")
print(f"wrote {len(domains) + 2} tables to {arguments.out}")
if not domains:
    problems.append("no clock port in the top's trunk table")
for level, rules in (("top", top_rules), ("partition", lane_rules)):
    for row in rules:
        if row["trunk"] != "yes":
            problems.append(f"{row['net']} in the {level} is no trunk net but has rule {row['rule']}")
print(f"trunk nets on a non-default rule: {sum(row[3] for row in summary_rules)} of "
      f"{sum(row[2] for row in summary_rules)}, wire on the rule {sum(float(row[5]) for row in summary_rules):.1f} "
      f"of {sum(float(row[4]) for row in summary_rules):.1f} um")
for name in sorted(set(input_pin) - tabulated):
    problems.append(f"{name} is timed but missing from the trunk tables")
for problem in problems:
    print(f"FAIL {problem}")
if problems:
    sys.exit(f"trunk_plan: {len(problems)} problems")
