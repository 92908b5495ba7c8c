#!/usr/bin/env python3
"""Count a routed DEF's hold cells by the pins that their chains end at."""

import argparse
import re
import sys
from collections import Counter, defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    masters = {}
    loads = defaultdict(list)
    output_net = {}
    section = None
    net = None
    header = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(1).replace("\\", "")] = match.group(2)
            elif section == "nets":
                # connections stand ahead of the net's first "+", routes after it
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                    header = True
                if net is None:
                    continue
                text = line
                if header and "+" in line:
                    text = line[:line.index("+")]
                    header = False
                elif not header:
                    text = ""
                for instance, pin in CONNECTION.findall(text):
                    instance = instance.replace("\\", "")
                    if pin == "Y":
                        output_net[instance] = net
                    else:
                        loads[net].append((instance, pin))
                if line.rstrip().endswith(";"):
                    net = None
    return masters, loads, output_net


def end_class(instance, pin, masters):
    if instance == "PIN":
        return "port"
    if "_ASAP7_" not in masters.get(instance, "_ASAP7_"):
        return "macro"
    if pin == "SI":
        return "SI"
    if pin == "D":
        return "D"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        masters, loads, output_net = read_def(args.def_file)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    holds = [name for name in masters if name.startswith("hold")]
    if not masters:
        sys.exit(f"FAIL: no components in {args.def_file}")
    missing = [name for name in holds if name not in output_net]
    if missing:
        sys.exit(f"FAIL: {len(missing)} hold cells drive nothing, such as {missing[0]}")

    ends = {}

    def ends_of(name, depth=0):
        if name in ends:
            return ends[name]
        found = set()
        for instance, pin in loads[output_net[name]]:
            # through the hold cells after it and through port buffers
            passing = instance.startswith("hold") or masters.get(instance, "").startswith("BUF")
            if passing and pin == "A" and instance in output_net and depth < 200:
                found |= ends_of(instance, depth + 1)
            else:
                found.add(end_class(instance, pin, masters))
        ends[name] = found
        return found

    counts = Counter()
    for name in holds:
        found = ends_of(name)
        counts[found.pop() if len(found) == 1 else "mixed" if found else "none"] += 1

    print(f"hold cells {len(holds)}")
    for kind in ("SI", "D", "macro", "port", "other", "mixed", "none"):
        # mixed: one cell serves ends of more than one kind
        print(f"  {kind:6s} {counts[kind]}")
    masters_used = Counter(masters[name] for name in holds)
    for master, count in sorted(masters_used.items()):
        print(f"  {master} {count}")


if __name__ == "__main__":
    main()
