"""Counts of an ECO between two DEFs: cells added, removed and moved, moves out of a region, nets rerouted."""

import argparse
import fnmatch
import re
import sys


def sections(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for name in ("COMPONENTS", "REGIONS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
        if match is None and name in ("COMPONENTS", "NETS"):
            sys.exit(f"{path}: no {name} section")
        found[name] = match[1] if match else ""
    return found


def statements(section):
    return [" ".join(part.split()) for part in section.split(";") if part.strip().startswith("-")]


def components(section, physical):
    cells = {}
    for statement in statements(section):
        match = re.match(r"- (\S+) (\S+)(.*)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match[3])
        if place is None:
            sys.exit(f"unplaced or unread component: {statement[:80]}")
        if not any(fnmatch.fnmatch(match[2], pattern) for pattern in physical):
            cells[match[1]] = (match[2], int(place[2]), int(place[3]), place[4])
    return cells


def region_boxes(section, name):
    for statement in statements(section):
        if statement.startswith(f"- {name} "):
            numbers = [int(value) for point in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in point]
            return [numbers[at:at + 4] for at in range(0, len(numbers), 4)]
    sys.exit(f"no region {name}")


def wiring(sections_of):
    """{net: its wires}; a supply net may stand in both sections."""
    nets = {}
    for section in ("NETS", "SPECIALNETS"):
        for statement in statements(sections_of[section]):
            name = statement.split()[1]
            routed = re.search(r"\+ (ROUTED|FIXED|COVER) .*", statement)
            nets[name] = nets.get(name, "") + (f"{section}: {routed[0]}" if routed else "")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--region", required=True, help="region that moved cells must stay in")
    parser.add_argument("--physical", nargs="*", default=["FILLER*", "DECAP*", "TAPCELL*"],
                        help="masters of physical-only cells, which are not counted")
    parser.add_argument("--max-added", type=int, required=True)
    parser.add_argument("--max-removed", type=int, required=True)
    parser.add_argument("--max-moved", type=int, required=True)
    parser.add_argument("--max-moved-outside", type=int, required=True)
    parser.add_argument("--max-rerouted", type=int, required=True)
    args = parser.parse_args()

    start, final = sections(args.start), sections(args.final)
    before = components(start["COMPONENTS"], args.physical)
    after = components(final["COMPONENTS"], args.physical)
    boxes = region_boxes(final["REGIONS"], args.region)

    def inside(x, y):
        return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)

    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    moved = sorted(name for name in before.keys() & after.keys() if before[name][1:] != after[name][1:])
    outside = [name for name in moved if not inside(*after[name][1:3])]
    resized = sorted(name for name in before.keys() & after.keys() if before[name][0] != after[name][0])
    old_wires, new_wires = wiring(start), wiring(final)
    rerouted = sorted(net for net in old_wires.keys() | new_wires.keys() if old_wires.get(net) != new_wires.get(net))

    rows = [("cells added", len(added), args.max_added),
            ("cells removed", len(removed), args.max_removed),
            ("cells moved", len(moved), args.max_moved),
            (f"cells moved outside region {args.region}", len(outside), args.max_moved_outside),
            ("nets rerouted", len(rerouted), args.max_rerouted)]
    failed = False
    for label, count, limit in rows:
        verdict = "PASS" if count <= limit else "FAIL"
        failed |= count > limit
        print(f"{verdict} {label}: {count} (at most {limit})")
    print(f"cells resized: {len(resized)}")
    print(f"added cells inside region {args.region}: {sum(inside(*after[name][1:3]) for name in added)} of {len(added)}")
    for label, names in (("added", added), ("removed", removed), ("moved", moved), ("resized", resized),
                         ("rerouted", rerouted)):
        if names:
            print(f"{label}: {' '.join(names[:40])}{' ...' if len(names) > 40 else ''}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
