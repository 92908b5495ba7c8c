"""Functional netlist patch of a routed top from its resynthesized RTL, by simulation signatures.

usage: eco_patch.py --old ROUTED.v --new SYNTH.v --top TOP --lib LIB.. [--box CELL..] --out DIR
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import os
import re
import sys
from collections import defaultdict


class PatchError(Exception):
    pass


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin name -> direction
        self.buses = {}         # bus name -> list of bit indices, msb first
        self.functions = {}     # output pin -> expression text
        self.clock_pins = set()
        self.gate_pins = []     # enable and test pins of an integrated clock gate
        self.enable_pins = []
        self.seq = None         # ('ff' | 'latch', var1, var2, attributes)
        self.gate = False
        self.statetable = False
        self.box = False
        self.physical = False
        self.compiled = {}

    def kind(self):
        if self.box:
            return "box"
        if self.physical:
            return "physical"
        if self.gate:
            return "gate"
        if self.seq:
            return "seq"
        if self.statetable:
            raise PatchError(f"cell {self.name} has a state table that this script does not model")
        return "comb"

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GROUP = re.compile(r'^\s*(cell|pin|bus|type|ff|latch|statetable|pg_pin|test_cell)\s*\(\s*"?([^")]*?)"?\s*(,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
WANTED = {"direction", "function", "state_function", "next_state", "clocked_on", "clear", "preset", "data_in",
          "enable", "clock_gating_integrated_cell", "clock_gate_enable_pin", "clock_gate_test_pin", "clock",
          "bus_type", "bit_from", "bit_to", "clear_preset_var1", "clear_preset_var2"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths, boxes, physical):
    cells = {}
    for path in paths:
        types = {}
        stack = []              # (group kind, name, object)
        cell = None
        try:
            handle = open_text(path)
        except OSError as error:
            raise PatchError(f"cannot read Liberty {path}: {error}")
        with handle:
            for line in handle:
                opened = line.count("{")
                closed = line.count("}")
                if opened:
                    group = GROUP.match(line)
                    if group:
                        kind, name, rest = group.group(1), group.group(2).strip(), group.group(3)
                        target = None
                        if kind == "cell" and not stack_has(stack, "cell"):
                            cell = Cell(name)
                            cells[name] = cell
                            target = cell
                        elif kind == "type":
                            target = {"name": name}
                            types[name] = target
                        elif cell is not None and kind in ("pin", "bus") and stack and stack[-1][0] == "cell":
                            target = {"kind": kind, "name": name}
                        elif cell is not None and kind in ("ff", "latch"):
                            names = [name] + [part.strip().strip('"') for part in (rest or "").split(",") if part.strip()]
                            target = {"kind": kind, "vars": names}
                        elif cell is not None and kind == "statetable":
                            cell.statetable = True
                        elif kind == "test_cell":
                            target = {"kind": "test_cell"}
                        stack.append((kind, name, target))
                        opened -= 1
                    for _ in range(opened):
                        stack.append(("", "", None))
                elif stack:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and attribute.group(1) in WANTED:
                        key, value = attribute.group(1), attribute.group(2).strip()
                        target = stack[-1][2]
                        if target is cell and cell is not None:
                            if key == "clock_gating_integrated_cell":
                                cell.gate = True
                        elif isinstance(target, dict) and not stack_has(stack, "test_cell"):
                            target[key] = value
                for _ in range(closed):
                    if not stack:
                        raise PatchError(f"{path}: unbalanced braces")
                    kind, name, target = stack.pop()
                    if isinstance(target, dict) and cell is not None and not stack_has(stack, "test_cell"):
                        finish_group(cell, target, types, path)
                    if kind == "cell" and not stack_has(stack, "cell"):
                        cell = None
    for name, cell in cells.items():
        cell.box = any(fnmatch.fnmatchcase(name, pattern) for pattern in boxes)
        cell.physical = any(fnmatch.fnmatchcase(name, pattern) for pattern in physical)
    return cells


def stack_has(stack, kind):
    return any(entry[0] == kind for entry in stack)


def finish_group(cell, group, types, path):
    kind = group.get("kind")
    if kind in ("pin", "bus"):
        name = group["name"]
        direction = group.get("direction")
        if kind == "bus":
            bus_type = types.get(group.get("bus_type", ""))
            if bus_type is None:
                raise PatchError(f"{path}: bus {cell.name}/{name} has an unknown type {group.get('bus_type')}")
            start, stop = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = -1 if start >= stop else 1
            cell.buses[name] = list(range(start, stop + step, step))
            cell.pins[name] = direction
            return
        if direction is None:
            return
        cell.pins[name] = direction
        if "function" in group and direction == "output":
            cell.functions[name] = group["function"]
        if group.get("clock") == "true":
            cell.clock_pins.add(name)
        if group.get("clock_gate_enable_pin") == "true" or group.get("clock_gate_test_pin") == "true":
            cell.gate_pins.append(name)
        if group.get("clock_gate_enable_pin") == "true":
            cell.enable_pins.append(name)
    elif kind in ("ff", "latch"):
        cell.seq = (kind, group["vars"][0], group["vars"][1] if len(group["vars"]) > 1 else None, group)


# Boolean expressions of Liberty, compiled to Python on integer signatures

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"cannot parse the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    tokens.append(None)
    index = [0]

    def peek():
        return tokens[index[0]]

    def take():
        token = tokens[index[0]]
        index[0] += 1
        return token

    def parse_or():
        node = parse_and()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_and())
        return node

    def parse_and():
        node = parse_xor()
        while peek() is not None and (peek() in ("*", "&") or peek() == "(" or peek() == "!"
                                      or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_xor())
        return node

    def parse_xor():
        node = parse_not()
        while peek() == "^":
            take()
            node = ("xor", node, parse_not())
        return node

    def parse_not():
        if peek() == "!":
            take()
            return ("not", parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise PatchError(f"unbalanced parentheses in {text!r}")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"cannot parse the function {text!r}")
        return ("var", token)

    node = parse_or()
    if peek() is not None:
        raise PatchError(f"cannot parse the function {text!r}")
    return node


def expression_source(node):
    kind = node[0]
    if kind == "var":
        return f"v[{node[1]!r}]"
    if kind == "const":
        return "M" if node[1] else "0"
    if kind == "not":
        return f"(M ^ {expression_source(node[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({expression_source(node[1])} {operator} {expression_source(node[2])})"


def expression_variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    for child in node[1:]:
        if isinstance(child, tuple):
            expression_variables(child, found)
    return found


COMPILED = {}


def compile_expression(text):
    if text not in COMPILED:
        node = parse_expression(text)
        COMPILED[text] = (eval(f"lambda v, M: {expression_source(node)}"), expression_variables(node, set()))
    return COMPILED[text]


# structural Verilog

VERILOG_TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|.",
                           re.S)
CONST_ZERO = "<const0>"
CONST_ONE = "<const1>"


def def_name(identifier):
    """DEF name of a Verilog identifier: escaped names lose their backslash and get their brackets escaped."""
    if identifier.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", identifier[1:])
    return identifier


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return "\\" + re.sub(r"\\(.)", r"\1", name) + " "


class Instance:
    def __init__(self, name, master, text_name):
        self.name = name
        self.master = master
        self.text_name = text_name
        self.conns = {}         # pin -> list of net names, msb first (None: open)
        self.span = None


class Netlist:
    def __init__(self, path, top):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise PatchError(f"cannot read netlist {path}: {error}")
        self.ports = []         # (direction, name, bits)
        self.port_bits = {}     # bit -> direction
        self.vectors = {}       # vector name -> list of indices, msb first
        self.wires = {}         # net -> declaration span
        self.instances = {}
        self.net_text = {}      # net -> Verilog text
        self.module_span = None
        self.parse(top)

    def tokens(self):
        for match in VERILOG_TOKEN.finditer(self.text):
            token = match.group(0)
            if token[0].isspace() or token.startswith("//") or token.startswith("/*"):
                continue
            yield token, match.start(), match.end()

    def parse(self, top):
        stream = list(self.tokens())
        position = 0

        def where(index):
            line = self.text.count("\n", 0, stream[min(index, len(stream) - 1)][1]) + 1
            return f"{self.path}:{line}"

        def expect(index, token):
            if index >= len(stream) or stream[index][0] != token:
                found = stream[index][0] if index < len(stream) else "end of file"
                raise PatchError(f"{where(index)}: expected {token!r}, found {found!r}")

        found_top = False
        while position < len(stream):
            token = stream[position][0]
            if token != "module":
                raise PatchError(f"{where(position)}: expected a module, found {token!r}")
            name = stream[position + 1][0]
            end = position
            while end < len(stream) and stream[end][0] != "endmodule":
                end += 1
            if end == len(stream):
                raise PatchError(f"{self.path}: module {name} has no endmodule")
            if name == top:
                found_top = True
                self.module_span = (stream[position][1], stream[end][1])
                self.parse_module(stream, position + 2, end, where, expect)
            position = end + 1
        if not found_top:
            raise PatchError(f"{self.path}: no module {top}")

    def parse_module(self, stream, position, end, where, expect):
        if stream[position][0] == "(":
            while stream[position][0] != ")":
                position += 1
            position += 1
        expect(position, ";")
        position += 1
        while position < end:
            token, start, _ = stream[position]
            if token in ("input", "output", "inout", "wire"):
                position = self.parse_declaration(stream, position, where)
            elif token == "assign":
                raise PatchError(f"{where(position)}: assign statements are not modelled")
            elif token in ("reg", "parameter", "localparam", "always", "initial", "generate", "supply0", "supply1"):
                raise PatchError(f"{where(position)}: {token} is not a structural netlist statement")
            else:
                position = self.parse_instance(stream, position, where, expect)

    def parse_range(self, stream, position, where):
        if stream[position][0] != "[":
            return None, position
        try:
            msb, colon, lsb, close = (stream[position + offset][0] for offset in range(1, 5))
            if colon != ":" or close != "]":
                raise ValueError
            msb, lsb = int(msb), int(lsb)
        except (ValueError, IndexError):
            raise PatchError(f"{where(position)}: cannot read the range")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), position + 5

    def parse_declaration(self, stream, position, where):
        kind = stream[position][0]
        start = stream[position][1]
        indices, position = self.parse_range(stream, position + 1, where)
        names = []
        while stream[position][0] != ";":
            if stream[position][0] != ",":
                names.append(stream[position][0])
            position += 1
        stop = stream[position][2]
        for text in names:
            name = def_name(text)
            bits = [f"{name}[{index}]" for index in indices] if indices else [name]
            if indices:
                self.vectors[name] = indices
            for bit, index in zip(bits, indices or [None]):
                self.net_text.setdefault(bit, f"{text}[{index}]" if indices else (text + " " if text.startswith("\\") else text))
            if kind == "wire":
                for bit in bits:
                    self.wires[bit] = (start, stop) if len(names) == 1 and not indices else None
            else:
                self.ports.append((kind, name, bits))
                for bit in bits:
                    self.port_bits[bit] = kind
        return position + 1

    def parse_instance(self, stream, position, where, expect):
        master = stream[position][0]
        start = stream[position][1]
        if not re.fullmatch(r"\\?\S+", master) or master in "();,.":
            raise PatchError(f"{where(position)}: unexpected {master!r}")
        if stream[position + 1][0] == "#":
            raise PatchError(f"{where(position)}: parameters on instances are not modelled")
        text_name = stream[position + 1][0]
        instance = Instance(def_name(text_name), master, text_name)
        if instance.name in self.instances:
            raise PatchError(f"{where(position)}: instance {instance.name} appears twice")
        position += 2
        expect(position, "(")
        position += 1
        while stream[position][0] != ")":
            if stream[position][0] == ",":
                position += 1
                continue
            if stream[position][0] != ".":
                raise PatchError(f"{where(position)}: {instance.name} connects pins by order, not by name")
            pin = stream[position + 1][0]
            expect(position + 2, "(")
            position += 3
            depth = 1
            items = []
            while depth:
                token = stream[position][0]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                    if not depth:
                        break
                items.append(token)
                position += 1
            position += 1
            if pin in instance.conns:
                raise PatchError(f"{where(position)}: pin {pin} of {instance.name} is connected twice")
            instance.conns[pin] = self.expression_bits(items, lambda: where(position))
        position += 1
        expect(position, ";")
        instance.span = (start, stream[position][2])
        self.instances[instance.name] = instance
        return position + 1

    def expression_bits(self, items, location):
        """Net names of a connection, msb first; location() tells where it is, for messages."""
        if not items:
            return [None]
        if items[0] == "{":
            if items[-1] != "}":
                raise PatchError(f"{location()}: cannot read the concatenation {' '.join(items)}")
            bits = []
            part = []
            for token in items[1:-1] + [","]:
                if token == ",":
                    bits.extend(self.expression_bits(part, location))
                    part = []
                else:
                    part.append(token)
            return bits
        if len(items) == 1 and re.fullmatch(r"1'[bB][01]", items[0]):
            return [CONST_ONE if items[0][-1] == "1" else CONST_ZERO]
        name = def_name(items[0])
        if len(items) == 1:
            if name in self.vectors:
                return [f"{name}[{index}]" for index in self.vectors[name]]
            self.net_text.setdefault(name, items[0] + " " if items[0].startswith("\\") else items[0])
            return [name]
        if len(items) == 4 and items[1] == "[" and items[3] == "]" and items[2].isdigit():
            bit = f"{name}[{items[2]}]"
            self.net_text.setdefault(bit, f"{items[0]}[{items[2]}]")
            return [bit]
        if len(items) == 6 and items[1] == "[" and items[3] == ":" and items[5] == "]":
            msb, lsb = int(items[2]), int(items[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        raise PatchError(f"{location()}: cannot read the connection {' '.join(items)}")


# Each cut point takes the same value in both netlists. Signatures are made of
# segments. In the first two every bit is one half of the time; in the others
# the rate is drawn for each bus (a register's name without its bit index), so
# that a counter's upper carries or a wide compare are seen to differ.
SEGMENTS = 16
RATES = ((5, 0), (3, 0), (1, 0), (3, 1), (5, 1))


def cut_group(key):
    return "|".join(re.sub(r"\\?\[\d+\\?\]", "", part) for part in key)


def cut_source(seed, width):
    if width % SEGMENTS:
        raise PatchError(f"--bits {width} is not a multiple of {SEGMENTS}")
    segment = width // SEGMENTS
    size = (segment + 7) // 8
    segment_mask = (1 << segment) - 1

    def word(text):
        digest = hashlib.shake_256(text.encode()).digest(size)
        return int.from_bytes(digest, "little") & segment_mask

    def source(key):
        group = cut_group(key)
        value = 0
        for index in range(SEGMENTS):
            draws, high = RATES[2] if index < 2 else RATES[word(f"{seed}|{group}|{index}") % len(RATES)]
            bits = word(f"{seed}|{key!r}|{index}|0")
            for draw in range(1, draws):
                more = word(f"{seed}|{key!r}|{index}|{draw}")
                bits = bits | more if high else bits & more
            value |= bits << (index * segment)
        return value

    return source


# one netlist as pins and nets, which the patch changes in place

def pin_bits(cell, pin, nets):
    if pin in cell.buses:
        indices = cell.buses[pin]
        if len(nets) != len(indices):
            raise PatchError(f"{cell.name}/{pin} has {len(indices)} bits, connected to {len(nets)}")
        return [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
    if len(nets) != 1:
        raise PatchError(f"{cell.name}/{pin} is a single pin, connected to {len(nets)} nets")
    return [(pin, nets[0])]


def pin_of(bit):
    return bit.split("[")[0]


def format_pin(load):
    return f"{load[0]}/{load[1]}"


class Model:
    def __init__(self, netlist, cells, held, dropped):
        self.netlist = netlist
        self.path = netlist.path
        self.cells = cells
        self.held = held
        self.dropped = dropped
        self.master = {}
        self.kind = {}
        self.inputs = {}            # instance -> {pin bit: net}
        self.outputs = {}
        self.driver = {}            # net -> (instance, pin bit), or ('<port>', bit)
        self.loads = defaultdict(set)
        self.ports = dict(netlist.port_bits)
        self.values = {}
        self.seq_info = {}
        for bit, direction in self.ports.items():
            if direction == "input":
                self.driver[bit] = ("<port>", bit)
            elif direction == "output":
                self.loads[bit].add(("<port>", bit))
            else:
                raise PatchError(f"{self.path}: inout port bit {bit} is not modelled")
        for instance in netlist.instances.values():
            cell = self.cell_of(instance.master, instance.name)
            bits = {}
            for pin, nets in instance.conns.items():
                if pin not in cell.pins:
                    raise PatchError(f"{self.path}: {instance.name} connects pin {pin}, which {cell.name} lacks")
                for bit, net in pin_bits(cell, pin, nets):
                    bits[bit] = net
            self.add(instance.name, instance.master, bits)
        for net, loads in self.loads.items():
            if loads and net not in self.driver and net not in (CONST_ZERO, CONST_ONE):
                raise PatchError(f"{self.path}: net {net} has loads ({format_pin(sorted(loads)[0])}) and no driver")
        self.order = self.topological_order([name for name, kind in self.kind.items() if kind == "comb"])

    def cell_of(self, master, name):
        cell = self.cells.get(master)
        if cell is None:
            raise PatchError(f"{self.path}: instance {name} is of the unknown cell {master}")
        return cell

    def add(self, name, master, bits):
        cell = self.cell_of(master, name)
        kind = cell.kind()
        self.master[name] = master
        self.kind[name] = kind
        self.inputs[name] = {}
        self.outputs[name] = {}
        if kind == "physical":
            if any(net is not None for net in bits.values()):
                raise PatchError(f"{self.path}: physical cell {name} ({master}) has signal connections")
            return
        for bit, net in bits.items():
            direction = cell.pins.get(pin_of(bit))
            if net is None:
                continue
            if direction == "output":
                if net in (CONST_ZERO, CONST_ONE):
                    raise PatchError(f"{self.path}: {name}/{bit} drives a constant")
                if net in self.driver:
                    raise PatchError(f"{self.path}: net {net} has two drivers, {format_pin(self.driver[net])} "
                                     f"and {name}/{bit}")
                self.driver[net] = (name, bit)
                self.outputs[name][bit] = net
            elif direction == "input":
                self.loads[net].add((name, bit))
                self.inputs[name][bit] = net
            else:
                raise PatchError(f"{self.path}: {name}/{bit}: pin direction {direction} is not modelled")
        if kind == "comb":
            for pin in cell.outputs():
                if pin not in cell.functions:
                    raise PatchError(f"cell {cell.name}: output {pin} has no function")
            for pin, text in cell.functions.items():
                for variable in compile_expression(text)[1]:
                    if variable not in self.inputs[name] and variable in cell.pins:
                        raise PatchError(f"{self.path}: input {variable} of {name} ({master}) is open")

    def remove(self, name):
        for bit, net in self.inputs[name].items():
            self.loads[net].discard((name, bit))
        for net in self.outputs[name].values():
            del self.driver[net]
            self.values.pop(net, None)
        for table in (self.master, self.kind, self.inputs, self.outputs):
            del table[name]

    def set_pin(self, name, bit, net):
        previous = self.inputs[name][bit]
        self.loads[previous].discard((name, bit))
        self.loads[net].add((name, bit))
        self.inputs[name][bit] = net
        return previous

    def topological_order(self, names):
        members = set(names)
        waiting = {}
        users = defaultdict(list)
        for name in names:
            count = 0
            for net in set(self.inputs[name].values()):
                source = self.driver.get(net)
                if source and source[0] in members:
                    count += 1
                    users[source[0]].append(name)
            waiting[name] = count
        ready = sorted((name for name, count in waiting.items() if not count), reverse=True)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if not waiting[user]:
                    ready.append(user)
        if len(order) != len(names):
            stuck = sorted(name for name, count in waiting.items() if count)
            raise PatchError(f"{self.path}: combinational loop through {len(stuck)} cells, such as {stuck[:3]}")
        return order

    # simulation
    def register_info(self, master):
        """Whether the state holds D inverted, and the register's compare functions by label."""
        if master in self.seq_info:
            return self.seq_info[master]
        cell = self.cells[master]
        kind, _, _, attributes = cell.seq
        data = "next_state" if kind == "ff" else "data_in"
        if data not in attributes or "D" not in cell.pins:
            raise PatchError(f"register cell {master} has no D pin or next state")
        function, variables = compile_expression(attributes[data])
        values = {name: 0 for name in variables}
        values["D"] = 1
        high = function(values, 1)
        values["D"] = 0
        low = function(values, 1)
        if (high, low) not in ((1, 0), (0, 1)):
            raise PatchError(f"register cell {master}: its next state does not follow D with the other pins low")
        inverted = (high, low) == (0, 1)
        labels = []
        for label, key in (("next", data), ("clear", "clear"), ("preset", "preset"),
                           ("enable", "enable" if kind == "latch" else None)):
            if key and key in attributes:
                if inverted and label in ("clear", "preset"):
                    label = "preset" if label == "clear" else "clear"
                labels.append((label, compile_expression(attributes[key]), inverted and label == "next"))
        self.seq_info[master] = (inverted, labels)
        return self.seq_info[master]

    def evaluate(self, name, get, mask):
        cell = self.cells[self.master[name]]
        inputs = {bit: get(net) for bit, net in self.inputs[name].items()}
        results = {}
        for bit, net in self.outputs[name].items():
            function, _ = compile_expression(cell.functions[bit])
            results[net] = function(inputs, mask)
        return results

    def simulate(self, source, width):
        mask = (1 << width) - 1
        value = {CONST_ZERO: 0, CONST_ONE: mask}
        for bit, direction in self.ports.items():
            if direction == "input":
                if pin_of(bit) in self.held:
                    value[bit] = mask if self.held[pin_of(bit)] else 0
                else:
                    value[bit] = source(("port", bit))
        for name, kind in self.kind.items():
            if kind == "box" or kind == "gate":
                for bit, net in self.outputs[name].items():
                    value[net] = source((kind, name, bit))
            elif kind == "seq":
                cell = self.cells[self.master[name]]
                state = source(("register", name))
                inverted, _ = self.register_info(self.master[name])
                _, var1, var2, _ = cell.seq
                variables = {var1: state ^ mask if inverted else state}
                if var2:
                    variables[var2] = variables[var1] ^ mask
                for bit, net in self.outputs[name].items():
                    if bit not in cell.functions:
                        raise PatchError(f"register cell {cell.name}: output {bit} has no function")
                    value[net] = compile_expression(cell.functions[bit])[0](variables, mask)
        for name in self.order:
            value.update(self.evaluate(name, value.__getitem__, mask))
        self.values = value
        self.mask = mask
        return value

    # compare points: register next states, gate enables, box inputs and output ports
    def points_of(self, name):
        kind = self.kind[name]
        if kind == "box":
            return [("box", name, bit) for bit in self.inputs[name]]
        if kind == "gate":
            return [("gate", name)]
        if kind == "seq":
            return [("register", name, label) for label, _, _ in self.register_info(self.master[name])[1]]
        return []

    def all_points(self):
        points = [("port", bit) for bit, direction in self.ports.items()
                  if direction == "output" and pin_of(bit) not in self.dropped]
        for name in self.kind:
            points.extend(self.points_of(name))
        return points

    def points_of_load(self, load):
        name, bit = load
        if name == "<port>":
            return [] if pin_of(bit) in self.dropped else [("port", bit)]
        kind = self.kind[name]
        if kind == "box":
            return [("box", name, bit)]
        if kind in ("gate", "seq"):
            cell = self.cells[self.master[name]]
            if bit in cell.clock_pins:
                return []
            return self.points_of(name)
        return []

    def point_value(self, key, get):
        kind, name = key[0], key[1]
        if kind == "port":
            return get(name)
        if kind == "box":
            net = self.inputs[name].get(key[2])
            return get(net) if net is not None else 0
        cell = self.cells[self.master[name]]
        inputs = {bit: get(net) for bit, net in self.inputs[name].items()}
        if kind == "gate":
            enable = 0
            for pin in cell.gate_pins:
                enable |= inputs.get(pin, 0)
            return enable
        for label, (function, variables), invert in self.register_info(self.master[name])[1]:
            if label == key[2]:
                for variable in variables:
                    if variable not in inputs:
                        raise PatchError(f"{self.path}: pin {variable} of register {name} is open")
                value = function(inputs, self.mask)
                return value ^ self.mask if invert else value
        raise PatchError(f"no compare point {key}")

    def sink_nets(self, key):
        """Nets that a compare point reads."""
        kind, name = key[0], key[1]
        if kind == "port":
            return [name]
        if kind == "box":
            return [self.inputs[name][key[2]]]
        cell = self.cells[self.master[name]]
        return [net for bit, net in self.inputs[name].items() if bit not in cell.clock_pins]

    # cones
    def fanout(self, nets):
        """Combinational cells downstream of some nets, in order, and the compare points that they reach."""
        cone = set()
        points = set()
        pending = list(nets)
        seen = set(nets)
        while pending:
            net = pending.pop()
            for load in self.loads.get(net, ()):
                if load[0] != "<port>" and self.kind[load[0]] == "comb":
                    if load[0] not in cone:
                        cone.add(load[0])
                        for out in self.outputs[load[0]].values():
                            if out not in seen:
                                seen.add(out)
                                pending.append(out)
                else:
                    points.update(self.points_of_load(load))
        return self.topological_order(sorted(cone)), points, seen

    def simulate_cone(self, order, forced):
        overlay = dict(forced)

        def get(net):
            return overlay[net] if net in overlay else self.values[net]

        for name in order:
            for net, value in self.evaluate(name, get, self.mask).items():
                if net not in forced:
                    overlay[net] = value
        return overlay, get

    def clock_nets(self):
        """Nets of the clock network, from every clock pin back through buffers, inverters and gates."""
        found = set()
        pending = []
        for name in self.kind:
            cell = self.cells[self.master[name]]
            for bit, net in self.inputs[name].items():
                if bit in cell.clock_pins:
                    pending.append(net)
        while pending:
            net = pending.pop()
            if net in found:
                continue
            found.add(net)
            source = self.driver.get(net)
            if not source or source[0] == "<port>":
                continue
            kind = self.kind[source[0]]
            cell = self.cells[self.master[source[0]]]
            inputs = self.inputs[source[0]]
            if kind == "gate":
                pending.extend(net for bit, net in inputs.items() if bit in cell.clock_pins)
            elif kind == "comb" and len(inputs) == 1:
                pending.extend(inputs.values())
        return found


# the patch

def point_order(key):
    return tuple(str(part) for part in key)


class Patcher:
    def __init__(self, old, new, args):
        self.old = old
        self.new = new
        self.args = args
        self.width = args.bits
        self.mask = (1 << args.bits) - 1
        self.count = 0
        self.net_count = 0
        self.added = []
        self.copy_of = {}
        self.made_nets = set()
        self.original = {name: dict(pins) for name, pins in old.inputs.items()}
        self.original_nets = set(old.driver) | {net for net, loads in old.loads.items() if loads}
        self.freed = set()
        self.substitutions = []
        self.removed = []

    def run(self):
        self.check_names()
        source = cut_source(self.args.seed, self.width)
        self.check_old_only(source)
        self.old.simulate(source, self.width)
        self.new.simulate(source, self.width)
        self.target = {key: self.new.point_value(key, self.new.values.__getitem__) for key in self.new.all_points()}
        self.current = {}
        for key in self.target:
            if key[0] != "port" and key[1] not in self.old.kind:
                raise PatchError(f"compare point {key} of the new netlist is missing in the old one")
            self.current[key] = self.old.point_value(key, self.old.values.__getitem__)
        extra = [key for key in self.old.all_points() if key not in self.target and key[1] not in self.old_only]
        if extra:
            raise PatchError(f"{len(extra)} compare points of the old netlist are missing in the new one, "
                             f"such as {extra[:3]}")
        self.changed = sorted((key for key in self.target if self.current[key] != self.target[key]), key=point_order)
        self.new_by_value = defaultdict(list)
        for net, value in self.new.values.items():
            if net not in (CONST_ZERO, CONST_ONE):
                self.new_by_value[value].append((self.new_rank(net), net))
        for candidates in self.new_by_value.values():
            candidates.sort()
        self.clock = self.old.clock_nets()
        self.rank_cache = {}
        self.build_index()
        self.substitute()
        self.patch_points()
        wrong = [key for key in self.target if self.current[key] != self.target[key]]
        if wrong:
            raise PatchError(f"{len(wrong)} compare points still differ after the patch, such as {wrong[:3]}")
        self.fold_inverters()
        self.sweep()

    # registers, gates and boxes pair up by name
    def check_names(self):
        def cut_instances(model):
            return {name for name, kind in model.kind.items() if kind in ("seq", "gate", "box")}

        old_cuts, new_cuts = cut_instances(self.old), cut_instances(self.new)
        for name in sorted(old_cuts & new_cuts):
            if self.old.kind[name] != self.new.kind[name]:
                raise PatchError(f"{name} is a {self.old.kind[name]} in the old netlist and a {self.new.kind[name]} "
                                 f"in the new one")
            if self.old.kind[name] == "box" and self.old.master[name] != self.new.master[name]:
                raise PatchError(f"box {name} changed its cell")
        missing = sorted(new_cuts - old_cuts)
        if missing:
            raise PatchError(f"{len(missing)} registers, gates or boxes of the new netlist have no namesake in the "
                             f"old one, such as {missing[:5]}")
        self.old_only = old_cuts - new_cuts
        if self.old.ports != self.new.ports:
            differ = sorted(set(self.old.ports.items()) ^ set(self.new.ports.items()))
            raise PatchError(f"the netlists' ports differ, such as {differ[:5]}")

    def check_old_only(self, source):
        """Registers of the old netlist alone (scan lock-ups) must not reach a compare point."""
        if not self.old_only:
            return
        other = cut_source(f"{self.args.seed}-scan", self.width)

        def shifted(key):
            return other(key) if key[0] == "register" and key[1] in self.old_only else source(key)

        points = [key for key in self.old.all_points() if key[1] not in self.old_only]
        self.old.simulate(source, self.width)
        first = {key: self.old.point_value(key, self.old.values.__getitem__) for key in points}
        self.old.simulate(shifted, self.width)
        reached = sorted((key for key in points if self.old.point_value(key, self.old.values.__getitem__)
                          != first[key]), key=point_order)
        if reached:
            raise PatchError(f"registers of the old netlist without a namesake in the new one, such as "
                             f"{sorted(self.old_only)[:3]}, reach {len(reached)} compare points, such as {reached[:3]}")

    # old nets by value, logic drivers first
    def build_index(self):
        self.index = defaultdict(list)
        for net, value in self.old.values.items():
            if net in (CONST_ZERO, CONST_ONE) or net in self.clock or net not in self.old.driver:
                continue
            self.index[value].append((self.net_rank(net), len(self.old.loads.get(net, ())), net))
        for candidates in self.index.values():
            candidates.sort()

    def net_rank(self, net):
        if net in self.rank_cache:
            return self.rank_cache[net]
        rank = 0
        source = self.old.driver.get(net)
        if source and source[0] != "<port>" and self.old.kind[source[0]] == "comb":
            name = source[0]
            function = self.old.cells[self.old.master[name]].functions.get(source[1], "")
            if self.is_hold(name):
                rank = 3
            elif not self.old.inputs[name]:
                rank = 4
            elif function == "A":
                rank = 2
            elif function in ("!A", "(!A)"):
                rank = 1
        self.rank_cache[net] = rank
        return rank

    def new_rank(self, net):
        source = self.new.driver.get(net)
        if source and source[0] != "<port>" and self.new.kind[source[0]] == "comb":
            if self.new.cells[self.new.master[source[0]]].functions.get(source[1]) == "A":
                return 1
        return 0

    def is_hold(self, name):
        return (any(fnmatch.fnmatchcase(self.old.master[name], pattern) for pattern in self.args.hold_cell)
                or any(fnmatch.fnmatchcase(name, pattern) for pattern in self.args.hold_name))

    def weak(self, value):
        ones = bin(value).count("1")
        return min(ones, self.width - ones) < self.args.min_ones

    def lookup(self, value, exclude):
        if self.weak(value):
            return None
        for _, _, net in self.index.get(value, ()):
            if net not in exclude:
                return net
        return None

    def stale(self, net):
        value = self.old.values[net]
        return value not in self.new_by_value and value ^ self.mask not in self.new_by_value

    # internal points: an old net whose value the change alone explains takes the new function
    def substitute(self):
        for _ in range(self.args.max_steps):
            bad = [key for key in self.target if self.current[key] != self.target[key]]
            if not bad:
                return
            best = None
            extra = 1
            for layer in self.stale_layers(bad):
                for net in layer:
                    choice = self.choose(net)
                    if choice and (best is None or choice["score"] > best["score"]):
                        best = choice
                if best:
                    if not extra:
                        break
                    extra -= 1
            if best is None:
                return
            self.commit(best)

    def stale_layers(self, bad):
        """Stale nets in front of the differing points, the earliest first."""
        stale = set()
        seen = set()
        pending = [net for key in bad for net in self.old.sink_nets(key)]
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            source = self.old.driver.get(net)
            if not source or source[0] == "<port>" or self.old.kind[source[0]] != "comb":
                continue
            if self.stale(net) and net not in self.old.ports and net not in self.clock:
                stale.add(net)
            pending.extend(self.old.inputs[source[0]].values())
        depth = {}

        def depth_of(net):
            if net not in depth:
                depth[net] = 0
                inputs = [n for n in self.old.inputs[self.old.driver[net][0]].values() if n in stale]
                depth[net] = 1 + max((depth_of(n) for n in inputs), default=-1)
            return depth[net]

        layers = defaultdict(list)
        for net in stale:
            layers[depth_of(net)].append(net)
        budget = self.args.max_candidates
        for level in sorted(layers):
            layer = sorted(layers[level])[:budget]
            budget -= len(layer)
            yield layer
            if budget <= 0:
                return

    def choose(self, net):
        order, points, cone_nets = self.old.fanout([net])
        points = [key for key in points if key in self.target]
        if not points:
            return None
        mask = self.mask
        _, get_zero = self.old.simulate_cone(order, {net: 0})
        _, get_one = self.old.simulate_cone(order, {net: mask})
        need_one = need_zero = 0
        for key in points:
            target = self.target[key]
            zero_ok = mask ^ (self.old.point_value(key, get_zero) ^ target)
            one_ok = mask ^ (self.old.point_value(key, get_one) ^ target)
            need_one |= one_ok & ~zero_ok
            need_zero |= zero_ok & ~one_ok
        both = need_one & need_zero
        need_one &= ~both
        need_zero &= ~both
        current = self.old.values[net]
        if not (current & need_zero or (mask ^ current) & need_one):
            return None
        candidates = []
        for value in set(self.index) | set(self.new_by_value):
            for option in (value, value ^ mask):
                if option & need_zero or (mask ^ option) & need_one or option == current:
                    continue
                if self.lookup(option, cone_nets):
                    tier = 0
                elif option in self.new_by_value:
                    tier = 2
                elif self.lookup(option ^ mask, cone_nets) or option ^ mask in self.new_by_value:
                    tier = 1 if self.lookup(option ^ mask, cone_nets) else 3
                else:
                    continue
                candidates.append((tier, bin(option ^ current).count("1"), option))
        if not candidates:
            return None
        candidates = sorted(set(candidates))[:self.args.tries]
        best = None
        for tier, distance, option in candidates:
            cost = 0 if tier == 0 else self.dry_cost(option, cone_nets)
            if cost is None:
                continue
            overlay, get = self.old.simulate_cone(order, {net: option})
            fixed = broken = 0
            reduction = 0
            for key in points:
                before = self.current[key] ^ self.target[key]
                after = self.old.point_value(key, get) ^ self.target[key]
                if before and not after:
                    fixed += 1
                if after and not before:
                    broken += 1
                reduction += bin(before).count("1") - bin(after).count("1")
            if broken or reduction <= 0:
                continue
            score = (fixed + reduction / (self.width * len(points))) / (1 + cost)
            if best is None or score > best["score"]:
                best = {"net": net, "value": option, "cost": cost, "fixed": fixed, "score": score,
                        "exclude": cone_nets}
        return best

    def commit(self, choice):
        net = choice["net"]
        made = self.materialize(choice["value"], choice["exclude"])
        loads = sorted(self.old.loads[net])
        for load in loads:
            if load[0] == "<port>":
                raise PatchError(f"net {net} drives a port and cannot be replaced")
            self.set_pin(load[0], load[1], made)
        self.refresh(made)
        self.substitutions.append({"net": net, "by": made, "loads": len(loads), "cells": choice["cost"],
                                   "fixed": choice["fixed"]})

    def set_pin(self, name, bit, net):
        previous = self.old.set_pin(name, bit, net)
        self.freed.add(previous)

    def refresh(self, net):
        order, points, _ = self.old.fanout([net])
        overlay, get = self.old.simulate_cone(order, {})
        self.old.values.update(overlay)
        for key in points:
            if key in self.target:
                self.current[key] = self.old.point_value(key, get)
        self.build_index()

    # new logic in the old netlist
    def materialize(self, value, exclude):
        net = self.lookup(value, exclude)
        if net:
            return net
        if value in self.new_by_value:
            return self.resolve(self.new_by_value[value][0][1], exclude)
        complement = self.lookup(value ^ self.mask, exclude)
        if complement is None and value ^ self.mask in self.new_by_value:
            complement = self.resolve(self.new_by_value[value ^ self.mask][0][1], exclude)
        if complement is None:
            raise PatchError("a value that neither netlist has")
        return self.inverter(complement)

    def resolve(self, net, exclude, depth=0):
        if depth > 2000:
            raise PatchError(f"the cone of {net} is deeper than 2000 cells")
        value = self.new.values[net]
        constant = self.new_constant(net)
        if constant is not None:
            return self.copy_cell(constant, exclude, depth)
        match = self.lookup(value, exclude)
        if match:
            return match
        complement = self.lookup(value ^ self.mask, exclude)
        source = self.new.driver.get(net)
        if complement and not self.copies_in_one(net, exclude):
            return self.inverter(complement)
        if source is None or source[0] == "<port>" or self.new.kind[source[0]] != "comb":
            where = format_pin(source) if source else "nothing"
            raise PatchError(f"net {net} of the new netlist, driven by {where}, matches no net of the old one "
                             f"(a signature that cannot be resolved)")
        return self.copy_cell(source, exclude, depth)

    def copy_cell(self, source, exclude, depth):
        name, pin = source
        pins = {}
        for bit, net in self.new.inputs[name].items():
            pins[bit] = net if net in (CONST_ZERO, CONST_ONE) else self.resolve(net, exclude, depth + 1)
        made = {}
        for bit, net in self.new.outputs[name].items():
            pins[bit] = made[net] = self.next_net()
        copy = self.add_cell(self.new.master[name], pins, name)
        for net, mine in made.items():
            if self.old.values[mine] != self.new.values[net]:
                raise PatchError(f"the copy {copy} of {name} does not reproduce {net} (a signature that cannot be "
                                 f"resolved)")
        return pins[pin]

    def new_constant(self, net):
        """The tie cell that drives a new net, through buffers, or None."""
        for _ in range(100):
            source = self.new.driver.get(net)
            if source is None or source[0] == "<port>" or self.new.kind[source[0]] != "comb":
                return None
            function = self.new.cells[self.new.master[source[0]]].functions.get(source[1])
            if function in ("0", "1"):
                return source
            if function != "A":
                return None
            net = self.new.inputs[source[0]]["A"]
        return None

    def copies_in_one(self, net, exclude):
        source = self.new.driver.get(net)
        if source is None or source[0] == "<port>" or self.new.kind[source[0]] != "comb":
            return False
        return all(self.lookup(self.new.values[inner], exclude) for inner in self.new.inputs[source[0]].values()
                   if inner not in (CONST_ZERO, CONST_ONE))

    def inverter(self, net):
        return self.add_cell(self.args.inverter, {"A": net, "Y": self.next_net()}, None, output="Y")

    def add_cell(self, master, pins, copy_of, output=None):
        self.count += 1
        name = f"{self.args.prefix}{self.count}"
        if name in self.original:
            raise PatchError(f"the old netlist already has an instance {name}")
        self.old.add(name, master, pins)
        for net, value in self.old.evaluate(name, self.old.values.__getitem__, self.mask).items():
            self.old.values[net] = value
            self.index[value].append((0, 0, net))
        self.added.append(name)
        self.copy_of[name] = copy_of
        return pins[output] if output else name

    def next_net(self):
        self.net_count += 1
        name = f"{self.args.prefix}net_{self.net_count}"
        if name in self.original_nets:
            raise PatchError(f"the old netlist already has a net {name}")
        self.made_nets.add(name)
        return name

    def dry_cost(self, value, exclude):
        """Cells that a value would take, found by making them and taking them out again."""
        mark, count, net_count = len(self.added), self.count, self.net_count
        try:
            self.materialize(value, exclude)
            cost = len(self.added) - mark
        except PatchError:
            cost = None
        for name in reversed(self.added[mark:]):
            for net in self.old.outputs[name].values():
                value_made = self.old.values[net]
                self.index[value_made] = [entry for entry in self.index[value_made] if entry[2] != net]
                self.made_nets.discard(net)
            self.old.remove(name)
            del self.copy_of[name]
        del self.added[mark:]
        self.count, self.net_count = count, net_count
        return cost

    # the points that no internal net could mend take the new netlist's cone
    def patch_points(self):
        for key in sorted((key for key in self.target if self.current[key] != self.target[key]), key=point_order):
            sink, net, invert = self.sink_of(key)
            sink, chain = self.chain_input(sink)
            value = self.new.values[net] ^ (self.mask if invert else 0)
            made = self.materialize(value, chain)
            self.set_pin(sink[0], sink[1], made)
            self.refresh(made)
            if self.current[key] != self.target[key]:
                raise PatchError(f"compare point {key} still differs after its cone was copied")

    def sink_of(self, key):
        kind, name = key[0], key[1]
        if kind == "register":
            if key[2] != "next":
                raise PatchError(f"the {key[2]} function of register {name} changed; only data inputs are patched")
            invert = (self.old.register_info(self.old.master[name])[0]
                      != self.new.register_info(self.new.master[name])[0])
            return (name, "D"), self.new.inputs[name]["D"], invert
        if kind == "gate":
            pins = self.old.cells[self.old.master[name]].enable_pins
            if len(pins) != 1:
                raise PatchError(f"clock gate {name}: cannot tell its enable pin")
            return (name, pins[0]), self.new.inputs[name][pins[0]], False
        if kind == "box":
            return (name, key[2]), self.new.inputs[name][key[2]], False
        source = self.old.driver.get(name)
        if (source is None or source[0] == "<port>" or self.old.kind[source[0]] != "comb"
                or self.old.cells[self.old.master[source[0]]].functions.get(source[1]) != "A"):
            raise PatchError(f"output port {name} changed and has no buffer in front of it")
        return (source[0], "A"), name, False

    def chain_input(self, sink):
        """Walk back from a pin through buffers that feed it alone, so that their hold padding stays."""
        chain = set()
        while True:
            net = self.old.inputs[sink[0]][sink[1]]
            chain.add(net)
            source = self.old.driver.get(net)
            if not source or source[0] == "<port>" or self.old.kind[source[0]] != "comb":
                return sink, chain
            if len(self.old.loads[net]) != 1 or net in self.old.ports or net in self.clock:
                return sink, chain
            if self.old.cells[self.old.master[source[0]]].functions.get(source[1]) != "A":
                return sink, chain
            sink = (source[0], "A")

    # An added inverter that feeds an old one makes a pair: the old inverter's
    # loads take the pair's input instead.
    def fold_inverters(self):
        for name in list(self.added):
            if not self.is_inverter(name):
                continue
            source = self.old.inputs[name]["A"]
            for load in sorted(self.old.loads[self.old.outputs[name]["Y"]]):
                if load[0] == "<port>" or not self.is_inverter(load[0]):
                    continue
                output = self.old.outputs[load[0]].get("Y")
                loads = sorted(self.old.loads.get(output, ()))
                if output is None or output in self.clock or any(pin[0] == "<port>" for pin in loads):
                    continue
                for pin in loads:
                    self.set_pin(pin[0], pin[1], source)
                self.freed.add(output)

    def is_inverter(self, name):
        if name not in self.old.kind or self.old.kind[name] != "comb":
            return False
        cell = self.old.cells[self.old.master[name]]
        return cell.functions.get("Y") in ("!A", "(!A)") and list(self.old.inputs[name]) == ["A"]

    # cells that drive nothing any more
    def sweep(self):
        pending = sorted(self.freed)
        added = set(self.added)
        while pending:
            net = pending.pop()
            if self.old.loads.get(net) or net in self.old.ports or net in (CONST_ZERO, CONST_ONE):
                continue
            source = self.old.driver.get(net)
            if not source or source[0] == "<port>" or self.old.kind[source[0]] != "comb":
                continue
            name = source[0]
            outputs = self.old.outputs[name].values()
            if any(self.old.loads.get(out) or out in self.old.ports for out in outputs):
                continue
            if name not in added and (any(out in self.clock for out in outputs)
                                      or any(n in self.clock for n in self.old.inputs[name].values())):
                continue
            inputs = list(self.old.inputs[name].values())
            self.old.remove(name)
            if name in added:
                self.added.remove(name)
                added.discard(name)
            else:
                self.removed.append(name)
            pending.extend(inputs)
        self.removed.sort()


# output

def final_names(patcher):
    """Added cells and nets numbered in order, without the gaps of cells that were tried or swept."""
    prefix = patcher.args.prefix
    cells = {name: f"{prefix}{index}" for index, name in enumerate(patcher.added, 1)}
    nets = {}
    for name in patcher.added:
        for bit in sorted(patcher.old.outputs[name]):
            nets[patcher.old.outputs[name][bit]] = f"{prefix}net_{len(nets) + 1}"
    return cells, nets


def patch_record(patcher, args):
    old = patcher.old
    cells, nets = final_names(patcher)

    def net_name(net):
        return nets.get(net, net)

    add = []
    for name in patcher.added:
        pins = {bit: net_name(net) for bit, net in sorted({**old.inputs[name], **old.outputs[name]}.items())}
        entry = {"name": cells[name], "master": old.master[name], "pins": pins}
        if patcher.copy_of[name]:
            entry["copy_of"] = patcher.copy_of[name]
        add.append(entry)
    rewire = []
    for name in sorted(patcher.original):
        if name not in old.inputs:
            continue
        for bit, net in sorted(old.inputs[name].items()):
            if patcher.original[name].get(bit) != net:
                rewire.append({"inst": name, "pin": bit, "net": net_name(net)})
    removed_nets = sorted(net for net in patcher.original_nets
                          if net not in old.driver and not old.loads.get(net) and net not in old.ports)
    touched = set(nets.values()) | set(removed_nets)
    for name in patcher.added:
        touched.update(net_name(net) for net in old.inputs[name].values())
    for entry in rewire:
        touched.add(entry["net"])
        touched.add(patcher.original[entry["inst"]][entry["pin"]])
    for name in patcher.removed:
        touched.update(net for net in patcher.original[name].values() if net not in removed_nets)
    touched.discard(CONST_ZERO)
    touched.discard(CONST_ONE)
    registers = sorted({key[1] for key in patcher.changed if key[0] == "register"})
    others = [list(key) for key in patcher.changed if key[0] != "register"]
    record = {
        "generated_by": "scripts/eco_patch.py",
        "names": "DEF: an escaped Verilog name loses its backslash and its brackets are escaped",
        "old": args.old,
        "new": args.new,
        "changed_registers": registers,
        "changed_points": others,
        "substitutions": [{"net": entry["net"], "by": net_name(entry["by"]), "loads": entry["loads"],
                           "cells": entry["cells"]} for entry in patcher.substitutions],
        "remove": patcher.removed,
        "add": add,
        "new_nets": list(nets.values()),
        "rewire": rewire,
        "removed_nets": removed_nets,
        "summary": {
            "changed_registers": len(registers),
            "changed_points": len(patcher.changed),
            "substituted_nets": len(patcher.substitutions),
            "cells_added": len(add),
            "cells_removed": len(patcher.removed),
            "pins_rewired": len(rewire),
            "new_nets": len(nets),
            "removed_nets": len(removed_nets),
            "nets_touched": len(touched),
        },
    }
    return record, cells, nets


def patched_text(patcher, cells, nets):
    """The old netlist's text with the patch applied, in the same form."""
    old = patcher.old
    netlist = old.netlist
    text = netlist.text
    edits = []
    removed = set(patcher.removed)

    def net_name(net):
        return nets.get(net, net)

    for name in removed:
        edits.append(line_span(text, *netlist.instances[name].span) + ("",))
    for name in sorted(patcher.original):
        if name in removed or old.inputs[name] == patcher.original[name]:
            continue
        instance = netlist.instances[name]
        cell = old.cells[instance.master]
        conns = {}
        for pin, connected in instance.conns.items():
            conns[pin] = [net_name(old.inputs[name].get(bit, net)) if cell.pins[pin] == "input" else net
                          for bit, net in pin_bits(cell, pin, connected)]
        edits.append(instance.span + (instance_text(instance.master, instance.text_name, conns, netlist),))
    removed_nets = [net for net in netlist.wires if net not in old.driver and not old.loads.get(net)
                    and net not in old.ports]
    for net in removed_nets:
        span = netlist.wires[net]
        if span is None:
            raise PatchError(f"net {net} is declared with others and cannot be taken out alone")
        edits.append(line_span(text, *span) + ("",))
    spans = [span for span in netlist.wires.values() if span]
    anchor = text.index("\n", max(stop for _, stop in spans) if spans else netlist.module_span[0]) + 1
    edits.append((anchor, anchor, "".join(f" wire {net};\n" for net in nets.values())))
    added = []
    for name in patcher.added:
        cell = old.cells[old.master[name]]
        pins = {**old.inputs[name], **old.outputs[name]}
        conns = {pin: [net_name(pins[pin])] for pin in cell.pins if pin in pins}
        added.append(" " + instance_text(old.master[name], cells[name], conns, netlist) + "\n")
    end = netlist.module_span[1]
    edits.append((end, end, "".join(added)))
    edits.sort(key=lambda edit: (edit[0], edit[1]))
    pieces = []
    position = 0
    for start, stop, replacement in edits:
        if start < position:
            raise PatchError("two edits of the netlist text overlap")
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = stop
    pieces.append(text[position:])
    return "".join(pieces)


def line_span(text, start, stop):
    """A span widened to whole lines, when nothing else shares them."""
    line_start = text.rfind("\n", 0, start) + 1
    line_stop = text.find("\n", stop)
    line_stop = len(text) if line_stop < 0 else line_stop + 1
    if text[line_start:start].strip() or text[stop:line_stop].strip():
        return start, stop
    return line_start, line_stop


def instance_text(master, text_name, conns, netlist):
    if text_name.startswith("\\") and not text_name.endswith(" "):
        text_name += " "
    parts = []
    for pin, nets in conns.items():
        words = [net_text(net, netlist) for net in nets]
        if len(words) == 1:
            parts.append(f".{pin}({words[0]})")
        else:
            parts.append(f".{pin}({{" + ",\n    ".join(words) + "})")
    return f"{master} {text_name} (" + ",\n    ".join(parts) + ");"


def net_text(net, netlist):
    if net is None:
        return ""
    if net == CONST_ZERO:
        return "1'b0"
    if net == CONST_ONE:
        return "1'b1"
    return netlist.net_text.get(net, verilog_name(net))


def check_patched(path, new, cells, args):
    """The written netlist, read back and simulated with other values, against the new netlist."""
    patched = Model(Netlist(path, args.top), cells, args.held, set(args.drop_port))
    source = cut_source(args.check_seed, args.bits)
    patched.simulate(source, args.bits)
    new.simulate(source, args.bits)
    differ = []
    for key in new.all_points():
        if key[0] != "port" and key[1] not in patched.kind:
            differ.append(key)
        elif patched.point_value(key, patched.values.__getitem__) != new.point_value(key, new.values.__getitem__):
            differ.append(key)
    if differ:
        raise PatchError(f"the patched netlist differs from the new one at {len(differ)} compare points with other "
                         f"values, such as {sorted(differ, key=point_order)[:3]}")


def check_def(path, record):
    """Names that the patch reuses must be the routed database's, and the new ones must be free."""
    components, nets = set(), set()
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                word = line.split(None, 2)
                if not word:
                    continue
                if word[0] in ("COMPONENTS", "NETS") and len(word) > 1:
                    section = word[0]
                elif word[0] == "END" and len(word) > 1 and word[1] in ("COMPONENTS", "NETS"):
                    section = None
                elif word[0] == "-" and section and len(word) > 1:
                    (components if section == "COMPONENTS" else nets).add(word[1])
    except OSError as error:
        raise PatchError(f"cannot read DEF {path}: {error}")
    if not components or not nets:
        raise PatchError(f"{path}: no COMPONENTS or NETS section")
    missing = [name for name in record["remove"] if name not in components]
    missing += [entry["inst"] for entry in record["rewire"] if entry["inst"] not in components]
    new_nets = set(record["new_nets"])
    used = {net for entry in record["add"] for net in entry["pins"].values()}
    used |= {entry["net"] for entry in record["rewire"]}
    missing += [net for net in sorted(used - new_nets) if net not in nets]
    taken = [entry["name"] for entry in record["add"] if entry["name"] in components]
    taken += [net for net in new_nets if net in nets]
    if missing:
        raise PatchError(f"{len(missing)} names of the patch are not in {path}, such as {missing[:3]}")
    if taken:
        raise PatchError(f"{len(taken)} new names of the patch are already in {path}, such as {taken[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="routed netlist")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--box", action="append", default=[], help="cell compared at its pins")
    parser.add_argument("--physical", action="append", default=["TAPCELL*", "FILLER*", "DECAP*"])
    parser.add_argument("--hold-cell", action="append", default=["HB*"])
    parser.add_argument("--hold-name", action="append", default=["hold*", "clock_delay*"])
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="input port held at a constant")
    parser.add_argument("--drop-port", action="append", default=["scan_out"], help="output port left uncompared")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--bits", type=int, default=8192)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--check-seed", default="2")
    parser.add_argument("--min-ones", type=int, default=8, help="fewest ones or zeros of a signature that matches")
    parser.add_argument("--max-steps", type=int, default=200)
    parser.add_argument("--max-candidates", type=int, default=400)
    parser.add_argument("--tries", type=int, default=8)
    parser.add_argument("--def", dest="def_file", help="routed DEF whose names the patch must use")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    args.held = {}
    for item in args.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise PatchError(f"--hold {item}: give PORT=0 or PORT=1")
        args.held[name] = int(value)

    cells = read_liberty(args.lib, args.box, args.physical)
    inverter = cells.get(args.inverter)
    if inverter is None or inverter.functions.get("Y") not in ("!A", "(!A)"):
        raise PatchError(f"--inverter {args.inverter} is no inverter of the Liberty")
    old = Model(Netlist(args.old, args.top), cells, args.held, set(args.drop_port))
    new = Model(Netlist(args.new, args.top), cells, args.held, set(args.drop_port))
    patcher = Patcher(old, new, args)
    patcher.run()

    record, cell_names, net_names = patch_record(patcher, args)
    if args.def_file:
        check_def(args.def_file, record)
    os.makedirs(args.out, exist_ok=True)
    verilog = os.path.join(args.out, "patched.v")
    text = patched_text(patcher, cell_names, net_names)
    with open(verilog + ".tmp", "w") as handle:
        handle.write(text)
    check_patched(verilog + ".tmp", new, cells, args)
    os.replace(verilog + ".tmp", verilog)
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")

    for name, count in record["summary"].items():
        print(f"{name} {count}")
    for entry in record["substitutions"]:
        print(f"net {entry['net']} ({entry['loads']} loads) takes {entry['by']}, {entry['cells']} cells")
    print("changed registers: " + " ".join(record["changed_registers"]))


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_patch: {error}")
