#!/usr/bin/env python3
"""Copy a netlist with one input of one flop moved onto the flop's own output."""

import argparse
import re
import sys

import netlist
import scan_chains

PLAIN_NAME = r"[A-Za-z_][A-Za-z0-9_$]*"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", help="the flop, by name")
    parser.add_argument("--chain", type=int, help="the flop, by its chain")
    parser.add_argument("--position", type=int, help="and its place on the chain, from the scan input")
    parser.add_argument("--pin", default="SI")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    modules = netlist.read_modules([args.netlist])
    directions = netlist.port_directions(args.cells)
    level = scan_chains.Level(args.top, modules, directions, {})
    if args.instance:
        flop = args.instance
        where = flop
    else:
        chain = level.trace()["chains"][args.chain]
        flop = chain["members"][args.position]
        where = f"flop {args.position} of chain {args.chain} ({flop})"
    output = level.design.pins.get((flop, "QN"))
    if output is None:
        sys.exit(f"no flop {flop} with an output QN")

    text = open(args.netlist).read()
    name = re.escape(flop) + r"\s" if re.fullmatch(PLAIN_NAME, flop) else re.escape("\\" + flop + " ")
    match = re.search(r"\s" + name + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"instance {flop} not found in the text")
    net = output if re.fullmatch(PLAIN_NAME + r"(\[\d+\])?", output) else "\\" + output + " "
    statement, count = re.subn(r"\." + args.pin + r"\((.*?)\)", f".{args.pin}({net})", match.group(0))
    if count != 1:
        sys.exit(f"{flop} has {count} pins {args.pin}")
    open(args.output, "w").write(text[:match.start()] + statement + text[match.end():])
    print(f"{where}: {args.pin} now reads its own output")


if __name__ == "__main__":
    main()
