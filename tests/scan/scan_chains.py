#!/usr/bin/env python3
"""Trace the scan chains of a netlist and check them against the chain plan."""

import argparse
import re
import sys

import netlist

PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
LOCKUP = re.compile(r"^DLL")
SYNC_FIRST_STAGE = re.compile(r"sync\w*\.stage1\b")


def is_scan_flop(design, instance):
    return (instance, "SI") in design.pins and "QN" in design.directions[design.cells[instance]]


def is_flop(design, instance):
    cell = design.cells.get(instance, "")
    return "CLK" in design.directions.get(cell, {}) and not cell.startswith("ICG") and not LOCKUP.match(cell)


class Level:
    """Chains of one module, with the modules it instantiates traced first."""

    def __init__(self, name, modules, directions, cache):
        self.name = name
        self.design = netlist.Design(modules[name], directions)
        self.modules = modules
        self.directions = directions
        self.cache = cache
        self.errors = []
        self.clock_cache = {}

    def child(self, cell):
        if cell not in self.cache:
            self.cache[cell] = Level(cell, self.modules, self.directions, self.cache).trace()
        return self.cache[cell]

    def through_buffers(self, net):
        """Loads behind a net, through buffers, inverters and lockup latches, with their inversions."""
        design = self.design
        found = []
        self.lockups = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in design.loads.get(net, []):
                cell = design.cells.get(instance, "")
                if instance != "<port>" and PASSING.match(cell):
                    output = design.pins.get((instance, "Y"))
                    if output:
                        stack.append((output, inversions + cell.startswith(("INV", "CKINV"))))
                elif LOCKUP.match(cell) and pin == "D":
                    self.lockups.append(instance)
                    output = design.pins.get((instance, "Q"))
                    if output:
                        stack.append((output, inversions))
                else:
                    found.append((instance, pin, inversions))
        return found

    def source(self, net, through_gates):
        """Driver behind a net, back through buffers, inverters and, if asked, clock gates."""
        design = self.design
        inversions = 0
        for _ in range(200):
            driver = design.driver.get(net)
            if driver is None:
                return None, None, inversions
            instance, pin = driver
            if instance == "<port>":
                return instance, pin, inversions
            cell = design.cells[instance]
            if PASSING.match(cell):
                inversions += cell.startswith(("INV", "CKINV"))
                net = design.pins.get((instance, "A"))
            elif through_gates and cell.startswith("ICG"):
                net = design.pins.get((instance, "CLK"))
            else:
                return instance, pin, inversions
        return None, None, inversions

    def clock_of_pin(self, instance, pin):
        """Clock port of this level behind a flop's or a block's clock pin."""
        key = (instance, pin)
        if key not in self.clock_cache:
            net = self.design.pins.get(key)
            driver, port, _ = self.source(net, True) if net else (None, None, 0)
            self.clock_cache[key] = port if driver == "<port>" else None
        return self.clock_cache[key]

    def clock_of_output(self, instance, pin):
        """Clock that launches a cell or block output, or None where unknown."""
        cell = self.design.cells[instance]
        if is_flop(self.design, instance):
            return self.clock_of_pin(instance, "CLK")
        if cell in self.modules:
            child = self.child(cell)
            inner = child["output_clocks"].get(pin)
            return self.clock_of_pin(instance, inner) if inner else None
        return None

    def first_stage(self, flop):
        """Why a flop is a synchronizer's first stage, or an empty string."""
        reasons = []
        if SYNC_FIRST_STAGE.search(flop):
            reasons.append("named as one")
        net = self.design.pins.get((flop, "D"))
        driver, pin, _ = self.source(net, False) if net else (None, None, 0)
        if driver and driver != "<port>":
            launch = self.clock_of_output(driver, pin)
            own = self.clock_of_pin(flop, "CLK")
            if launch and own and launch != own:
                reasons.append(f"D from {driver} on {launch}")
        return ", ".join(reasons)

    def check_clock_gates(self, scan_enable):
        for instance, cell in self.design.cells.items():
            if not cell.startswith("ICG"):
                continue
            driver, port, inversions = self.source(self.design.pins.get((instance, "SE")), False)
            if driver != "<port>" or port != scan_enable or inversions % 2:
                self.errors.append(f"{self.name}: clock gate {instance} has no {scan_enable} on its test enable")

    def trace(self):
        design = self.design
        chains = {}
        on_chain = {}
        scan_inputs = sorted((int(re.search(r"\[(\d+)\]", port).group(1)), port)
                             for port, direction in design.module.ports.items()
                             if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", port))
        for number, port in scan_inputs:
            members = []      # (name, clock) of each flop, scan input first
            inversions = 0
            net = port
            end = None
            while True:
                sinks = [sink for sink in self.through_buffers(net)
                         if sink[1] == "SI" and is_scan_flop(design, sink[0])
                         or sink[0] == "<port>" and sink[1].startswith("scan_out[")
                         or sink[0] in design.cells and design.cells[sink[0]] in self.modules
                         and sink[1].startswith("scan_in[")]
                if len(sinks) != 1:
                    where = members[-1][0] if members else port
                    what = "no" if not sinks else f"{len(sinks)}"
                    self.errors.append(f"{self.name} chain {number}: {what} chain links after {where}")
                    break
                instance, pin, link_inversions = sinks[0]
                inversions += link_inversions
                # a lockup latch counts no place but must share the chain's clock
                for latch in self.lockups:
                    members.append((latch, self.clock_of_pin(latch, "CLK"), 0, ""))
                if instance == "<port>":
                    end = pin
                    break
                cell = design.cells[instance]
                key = (instance, pin) if cell in self.modules else instance
                if key in on_chain:
                    self.errors.append(f"{self.name} chain {number}: {instance} {pin} is already on chain {on_chain[key]}")
                    break
                on_chain[key] = number
                if cell in self.modules:
                    # a block's chain: its length and inversions, then on from its scan output
                    inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                    child = self.child(cell)
                    if inner not in child["chains"]:
                        self.errors.append(f"{self.name} chain {number}: {cell} has no chain {inner}")
                        break
                    block_chain = child["chains"][inner]
                    clock = self.clock_of_pin(instance, block_chain["clock"]) if block_chain["clock"] else None
                    members.append((f"{instance}/chain {inner}", clock, block_chain["length"], block_chain["last_stage1"]))
                    inversions += block_chain["inversions"]
                    net = design.pins.get((instance, f"scan_out[{inner}]"))
                else:
                    members.append((instance, self.clock_of_pin(instance, "CLK"), 1, self.first_stage(instance)))
                    inversions += 1
                    net = design.pins.get((instance, "QN"))
                if net is None:
                    self.errors.append(f"{self.name} chain {number}: {instance} drives nothing")
                    break
            if end is not None and end != f"scan_out[{number}]":
                self.errors.append(f"{self.name} chain {number} ends at {end}")
            clocks = sorted({str(member[1]) for member in members})
            chains[number] = {
                "length": sum(member[2] for member in members),
                "inversions": inversions,
                "clock": members[0][1] if len(clocks) == 1 and members else None,
                "clocks": clocks,
                "first": members[0][0] if members else "",
                "last": members[-1][0] if members else "",
                "last_stage1": members[-1][3] if members else "",
                "complete": end == f"scan_out[{number}]",
                "members": [member[0] for member in members],
            }

        scan_flops = [name for name in design.cells if is_scan_flop(design, name)]
        plain_flops = [name for name in design.cells if is_flop(design, name) and not is_scan_flop(design, name)]
        off_chain = [name for name in scan_flops if name not in on_chain]
        for name in off_chain[:10]:
            self.errors.append(f"{self.name}: scan flop {name} is on no chain")
        if len(off_chain) > 10:
            self.errors.append(f"{self.name}: {len(off_chain) - 10} more scan flops on no chain")

        # the clock behind each output port, for a level above
        output_clocks = {}
        for port, direction in design.module.ports.items():
            if direction != "output":
                continue
            driver, pin, _ = self.source(port, False)
            if driver and driver != "<port>" and is_flop(design, driver):
                output_clocks[port] = self.clock_of_pin(driver, "CLK")
        return {"chains": chains, "output_clocks": output_clocks,
                "scan_flops": len(scan_flops), "plain_flops": len(plain_flops), "level": self}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlists, the top's and its blocks'")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="clock:chain,chain ... for every chain")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--stitch-report", help="the stitching step's table of chains, whose lengths must hold")
    parser.add_argument("--report", required=True, help="table of the chains")
    parser.add_argument("--include", required=True, help="SystemVerilog include for the flush testbench")
    args = parser.parse_args()

    modules = netlist.read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlist)}")
    directions = netlist.port_directions(args.cells)
    for name, module in modules.items():
        directions[name] = {bit: module.ports[bit] for bit in module.port_order}

    expected = {}
    for entry in args.chains.split():
        clock, numbers = entry.split(":")
        for number in numbers.split(","):
            expected[int(number)] = clock

    cache = {}
    top = Level(args.top, modules, directions, cache)
    result = top.trace()
    levels = [top] + [child["level"] for child in cache.values()]
    errors = []
    for level in levels:
        level.check_clock_gates(args.scan_enable)
        errors += level.errors

    chains = result["chains"]
    if sorted(chains) != sorted(expected):
        errors.append(f"{args.top}: chains {sorted(chains)} against the plan's {sorted(expected)}")
    if args.stitch_report:
        for line in open(args.stitch_report).read().splitlines()[1:]:
            number, clock, length = line.split()[:3]
            found = chains.get(int(number), {}).get("length")
            if found != int(length):
                errors.append(f"{args.top} chain {number}: {found} flops, stitched with {length}")

    rows = ["chain\tclock\tlength\tinversions\tfirst\tlast"]
    for number in sorted(chains):
        chain = chains[number]
        if not chain["length"]:
            errors.append(f"{args.top} chain {number} is empty")
        elif len(chain["clocks"]) != 1:
            errors.append(f"{args.top} chain {number} mixes clocks: {' '.join(chain['clocks'])}")
        elif chain["clock"] != expected.get(number):
            errors.append(f"{args.top} chain {number} is on {chain['clock']}, planned on {expected.get(number)}")
        if chain["last_stage1"]:
            errors.append(f"{args.top} chain {number} ends on a synchronizer's first stage, "
                          f"{chain['last']} ({chain['last_stage1']})")
        rows.append(f"{number}\t{chain['clock']}\t{chain['length']}\t{chain['inversions']}\t{chain['first']}\t{chain['last']}")

    with open(args.report, "w") as report:
        report.write("\n".join(rows) + "\n")
        report.write(f"# {result['scan_flops']} scan flops of {args.top}'s own, "
                     f"{sum(c['length'] for c in chains.values())} flops on its chains, "
                     f"{result['plain_flops']} flops without scan\n")
        for error in errors:
            report.write(f"ERROR {error}\n")

    count = max(chains) + 1 if chains else 0
    lengths = ", ".join(str(chains[number]["length"]) if number in chains else "0" for number in range(count))
    inverts = ", ".join(str(chains[number]["inversions"] % 2) if number in chains else "0" for number in range(count))
    with open(args.include, "w") as include:
        include.write(f"// Written by tests/scan/scan_chains.py from the {args.top} netlist\n")
        include.write(f"localparam int CHAIN_COUNT = {count};\n")
        include.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        include.write(f"localparam bit CHAIN_INVERTS [CHAIN_COUNT] = '{{{inverts}}};\n")

    print("\n".join(rows))
    for error in errors:
        print(f"ERROR {error}")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
