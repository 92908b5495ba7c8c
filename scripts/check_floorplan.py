"""Hold a placed layout and its flow settings to the floorplan and scan targets.

Exits 1 and lists every miss; prints one line per check that passes.
"""

import argparse
import re
import sys
from collections import defaultdict

START_UTILIZATION = 52.0
PLACED_UTILIZATION = {"rce_lane": (47.0, 64.0), "osorno_rce": (10.0, 64.0)}
BANK_CENTER_TOLERANCE = 0.10
TOP_LAYER = {"rce_lane": "M6", "osorno_rce": "M7"}
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
VERTICAL_PIN_LAYERS = {"M5", "M7"}

LANE_SIDES = [
    ("west", r"in_sample|in_valid|lclk|lrst_n"),
    ("east", r"out_.*|tent_.*|mem_.*|cap_.*|coef_.*|fill_clear"),
    ("north", r"ring_.*|rclk|rrst_n|scan_.*"),
]
TOP_SIDES = [
    ("west", r"in\d_.*|lclk\d|lrst\d_n"),
    ("east", r"out\d_.*|tent\d_.*|final\d_.*"),
    ("north", r"ring_.*|aclk|rclk|arst_n|rrst_n|scan_.*"),
]


def parse_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def parse_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.regions = {}
        self.groups = {}
        self.nets = defaultdict(list)
        self._read(path)

    def _read(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)",
                                 text, re.M):
            x, y, count_x, _, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step) / self.units))
        self._sections(text)

    def _section(self, text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def _sections(self, text):
        for entry in self._section(text, "COMPONENTS").split(";"):
            words = entry.split()
            if len(words) < 3 or words[0] != "-":
                continue
            name, master = words[1], words[2]
            placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units,
                            placed.group(4), placed.group(1))
            region = re.search(r"\+\s*REGION\s+(\S+)", entry)
            self.components[name] = {"master": master, "location": location,
                                     "region": region.group(1) if region else None}
        for entry in self._section(text, "PINS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layer = re.search(r"\+\s*LAYER\s+(\w+)", entry)
            placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
            use = re.search(r"\+\s*USE\s+(\w+)", entry)
            self.pins[words[1]] = {
                "layer": layer.group(1) if layer else None,
                "location": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units)
                if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        for entry in self._section(text, "REGIONS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            boxes = [tuple(int(value) / self.units for value in box)
                     for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)]
            kind = re.search(r"\+\s*TYPE\s+(\w+)", entry)
            self.regions[words[1]] = {"boxes": boxes, "type": kind.group(1) if kind else None}
        for entry in self._section(text, "GROUPS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            region = re.search(r"\+\s*REGION\s+(\S+)", entry)
            members = [word for word in words[2:] if not word.startswith("+")]
            if region:
                members = members[:members.index(region.group(1))] if region.group(1) in members else members
            self.groups[words[1]] = {"region": region.group(1) if region else None,
                                     "members": [member for member in members if member != "REGION"]}
        for entry in self._section(text, "NETS").split(";"):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, passed, missed):
        if condition:
            print(f"PASS {passed}")
        else:
            print(f"MISS {missed}")
            self.misses.append(missed)


def side_of(pin, die):
    x, y = pin["location"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def core_box(layout):
    xs = [row[0] for row in layout.rows] + [row[2] for row in layout.rows]
    ys = [row[1] for row in layout.rows]
    return min(xs), min(ys), max(xs), max(ys) + 0.27


def check_utilization(check, layout, sizes, level):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for component in layout.components.values():
        master = component["master"]
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if re.match(r"(TAPCELL|FILLER|DECAP)", master):
            continue
        if height > 1.0:
            macro_area += width * height
        else:
            cell_area += width * height
    check.expect(not unknown, "every master has a LEF size", f"masters without a LEF size: {sorted(unknown)[:5]}")
    utilization = 100.0 * cell_area / (core_area - macro_area)
    # The top's outline follows its macros, so only the lane starts at 52%.
    low, high = PLACED_UTILIZATION[level]
    check.expect(low <= utilization <= high,
                 f"{level} utilization {utilization:.1f}% lies in {low}-{high}% (start {START_UTILIZATION}%)",
                 f"{level} utilization {utilization:.1f}% outside {low}-{high}% (start {START_UTILIZATION}%)")


def check_pins(check, layout, level):
    sides = LANE_SIDES if level == "rce_lane" else TOP_SIDES
    top_layer = TOP_LAYER[level]
    wrong_side = []
    wrong_layer = []
    unplaced = []
    unsided = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = name.split("[")[0]
        if pin["location"] is None:
            unplaced.append(name)
            continue
        wanted = [side for side, pattern in sides if re.fullmatch(pattern, base)]
        if not wanted:
            unsided.append(name)
            continue
        actual = side_of(pin, layout.die)
        if actual != wanted[0]:
            wrong_side.append(f"{name} on {actual}, wanted {wanted[0]}")
        layers = HORIZONTAL_PIN_LAYERS if actual in ("west", "east") else VERTICAL_PIN_LAYERS
        layers = {layer for layer in layers if int(layer[1:]) <= int(top_layer[1:])}
        if pin["layer"] not in layers:
            wrong_layer.append(f"{name} on {pin['layer']}")
    check.expect(not unplaced, "every signal pin is placed", f"unplaced pins: {unplaced[:5]}")
    check.expect(not unsided, "every signal pin has a side", f"pins with no side rule: {unsided[:5]}")
    check.expect(not wrong_side, "every signal pin is on its side",
                 f"{len(wrong_side)} pins on the wrong side, such as {wrong_side[:3]}")
    check.expect(not wrong_layer, f"pin layers are legal (M4/M6 across, M5/M7 up, up to {top_layer})",
                 f"{len(wrong_layer)} pins on illegal layers, such as {wrong_layer[:3]}")


def check_bank(check, layout):
    gates = [name for name, component in layout.components.items()
             if re.search(r"u_cg_", name) and component["master"].startswith("ICG")]
    check.expect(gates, f"{len(gates)} regional clock gates found", "no regional clock gate (*u_cg_*) in the layout")
    bank = layout.regions.get("clock_gate_bank")
    check.expect(bank is not None and bank["type"] == "FENCE",
                 "clock gate bank is a fence region", "no fence region clock_gate_bank")
    if not bank or not gates:
        return
    box = bank["boxes"][0]
    core = core_box(layout)
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    core_center = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    off_x = abs(center[0] - core_center[0]) / (core[2] - core[0])
    off_y = abs(center[1] - core_center[1]) / (core[3] - core[1])
    check.expect(off_x <= BANK_CENTER_TOLERANCE and off_y <= BANK_CENTER_TOLERANCE,
                 f"bank at ({center[0]:.1f}, {center[1]:.1f}) lies at the core centre",
                 f"bank at ({center[0]:.1f}, {center[1]:.1f}) is {off_x:.0%}/{off_y:.0%} off the core centre")
    outside = []
    for name in gates:
        location = layout.components[name]["location"]
        if location is None or not (box[0] <= location[0] < box[2] and box[1] <= location[1] < box[3]):
            outside.append(name)
    check.expect(not outside, "every regional gate sits in the bank", f"gates outside the bank: {outside[:3]}")


def check_scan(check, layout, level):
    scan_ports = [name for name in layout.pins if name.startswith("scan_")]
    expected = 1 + (2 * 5 if level == "rce_lane" else 2 * 27)
    check.expect(len(scan_ports) == expected, f"{len(scan_ports)} scan ports",
                 f"{len(scan_ports)} scan ports, wanted {expected}")
    # Spare flops stay outside the chains by plan (specification, Spare cells).
    plain = [name for name, component in layout.components.items()
             if re.match(r"DFF[HL]QN", component["master"]) and not re.fullmatch(r"spare_\d+_\w+", name)]
    scan = [name for name, component in layout.components.items() if component["master"].startswith("SDF")]
    check.expect(not plain, f"{len(scan)} scan flops and no plain flop with a scan twin",
                 f"{len(plain)} flops were not swapped, such as {plain[:3]}")
    # follow scan_en through the buffers and inverter pairs that repair put on it
    output_net = {}
    for net, terms in layout.nets.items():
        for component, pin in terms:
            if pin == "Y":
                output_net[component] = net
    enable_loads = set()
    pending = [(net, False) for net, terms in layout.nets.items() if ("PIN", "scan_en") in terms]
    seen = set(pending)
    while pending:
        net, inverted = pending.pop()
        for component, pin in layout.nets[net]:
            master = layout.components.get(component, {}).get("master", "")
            if pin == "SE" and not inverted:
                enable_loads.add(component)
            elif pin == "A" and master.startswith(("BUF", "INV")):
                following = (output_net.get(component), inverted ^ master.startswith("INV"))
                if following[0] and following not in seen:
                    seen.add(following)
                    pending.append(following)
    missing = [name for name in scan if name not in enable_loads]
    check.expect(not missing, "every scan flop's SE is on scan_en",
                 f"{len(missing)} scan flops whose SE is not on scan_en, such as {missing[:3]}")


def check_macros(check, layout, sizes):
    srams = {name: component for name, component in layout.components.items()
             if component["master"].startswith("fakeregfile")}
    lanes = {name: component for name, component in layout.components.items() if component["master"] == "rce_lane"}
    check.expect(len(srams) == 16 and len(lanes) == 4, f"{len(srams)} SRAMs and {len(lanes)} lanes",
                 f"{len(srams)} SRAMs and {len(lanes)} lanes, wanted 16 and 4")
    unfixed = [name for name, component in list(srams.items()) + list(lanes.items())
               if component["location"] is None or component["location"][3] not in ("FIXED", "FIRM")]
    check.expect(not unfixed, "every macro is placed and fixed", f"macros not fixed: {unfixed[:3]}")
    if unfixed:
        return
    lane_ys = sorted((component["location"][1], name) for name, component in lanes.items())
    order = [name for _, name in reversed(lane_ys)]
    check.expect(order == sorted(order), "lanes run north to south in order", f"lane order north to south: {order}")
    # each row of four: outer faces away from its twin, inner two face each other
    rows = defaultdict(list)
    for name, component in srams.items():
        rows[round(component["location"][1], 1)].append((component["location"][0], name, component["location"][2]))
    wanted = ["N", "FN", "N", "FN"]
    bad = []
    for y, row in rows.items():
        row.sort()
        orients = [orient for _, _, orient in row]
        if len(row) != 4 or orients != wanted:
            bad.append(f"row at y={y}: {orients}")
            continue
        width = sizes.get(srams[row[0][1]]["master"], (8.36, 0))[0]
        gap_outer = [round(row[1][0] - row[0][0] - width, 3), round(row[3][0] - row[2][0] - width, 3)]
        channel = round(row[2][0] - row[1][0] - width, 3)
        # place_macro puts each copy on the track grid, which can open a few nm
        if max(abs(gap) for gap in gap_outer) > 0.06 or not 5.9 <= channel <= 6.5:
            bad.append(f"row at y={y}: pair gaps {gap_outer}, channel {channel}")
    check.expect(not bad, "SRAM rows are mirrored pairs with a 6 um channel", f"SRAM rows: {bad}")


def check_settings(check, settings, level):
    top_layer = TOP_LAYER[level]
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"routing up to {top_layer}",
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, wanted {top_layer}")
    check.expect(settings.get("MIN_ROUTING_LAYER") in ("M1", "M2"),
                 "lowest routing layer M1 or M2", f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")
    check.expect(bool(settings.get("POST_FLOORPLAN_TCL")), "scan swap runs after the floorplan",
                 "no POST_FLOORPLAN_TCL for the scan swap")
    check.expect(settings.get("CORNERS") == "slow fast", "both corners in the flow",
                 f"CORNERS is {settings.get('CORNERS')}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    layout = Def(args.def_file)
    settings = parse_config(args.config)
    sizes = parse_lef_sizes(args.lef)
    check = Check()

    check_settings(check, settings, args.level)
    check_pins(check, layout, args.level)
    check_utilization(check, layout, sizes, args.level)
    check_scan(check, layout, args.level)
    if args.level == "rce_lane":
        check_bank(check, layout)
    else:
        check_macros(check, layout, sizes)

    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
