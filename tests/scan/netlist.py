"""Reader of flat gate-level Verilog, as the layout tools write it."""

import re
from collections import defaultdict

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
DECLARATION = re.compile(r"\s*(?:(input|output|inout)\s+(?:(?:wire|logic|reg|signed)\s+)*)?"
                         r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(" + IDENTIFIER + r")\s*", re.S)
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.\s*(" + IDENTIFIER + r")\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1"}


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip()
    return re.sub(r"\s+", "", name)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def split_items(text):
    """Items of a concatenation, at the outer level."""
    items = []
    depth = 0
    current = ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            items.append(current)
            current = ""
        else:
            current += char
    items.append(current)
    return [item.strip() for item in items if item.strip()]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit name -> direction
        self.port_order = []
        self.widths = {}       # bus name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin bit: net})
        self.aliases = []      # (left, right) of assign statements

    def bits(self, expression):
        """Net of each bit of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for item in split_items(expression[1:-1]):
                result += self.bits(item)
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return ["1'b" + digit for digit in digits[-int(constant.group(1)):]]
        if expression.startswith("\\"):
            return [clean(expression)]
        ranged = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if ranged:
            name, msb, lsb = clean(ranged.group(1)), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if expression in self.widths:
            msb, lsb = self.widths[expression]
            step = -1 if msb >= lsb else 1
            return [f"{expression}[{index}]" for index in range(msb, lsb + step, step)]
        return [clean(expression)]


def read_modules(paths):
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b", text, re.S):
            module = Module(clean(match.group(1)))
            body = match.group(2)
            header_end = body.index(";")
            header, statements = body[:header_end], body[header_end + 1:]
            declarations = [header.strip().lstrip("(").rstrip(")")]
            declarations += [statement for statement in statements.split(";")
                             if re.match(r"\s*(input|output|inout)\b", statement)]
            for statement in declarations:
                direction = None
                width = None
                for item in split_items(statement):
                    found = DECLARATION.fullmatch(item)
                    if not found:
                        continue
                    if found.group(1):
                        direction = found.group(1)
                        width = (int(found.group(3)), int(found.group(4))) if found.group(2) else None
                    if direction is None:
                        continue
                    name = clean(found.group(5))
                    if width:
                        module.widths[name] = width
                        msb, lsb = width
                        step = -1 if msb >= lsb else 1
                        bits = [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
                    else:
                        bits = [name]
                    for bit in bits:
                        module.ports[bit] = direction
                        module.port_order.append(bit)
            for statement in statements.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                word = re.match(r"\w+", statement)
                if word and word.group() == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    for left_bit, right_bit in zip(module.bits(left), module.bits(right)):
                        module.aliases.append((left_bit, right_bit))
                    continue
                if word and word.group() in KEYWORDS:
                    continue
                found = INSTANCE.match(statement)
                if not found:
                    continue
                cell, name, connections = clean(found.group(1)), clean(found.group(2)), found.group(3)
                pins = {}
                for pin in PIN.finditer(connections):
                    pins[clean(pin.group(1))] = pin.group(2)
                module.instances[name] = (cell, pins)
            modules[module.name] = module
    return modules


class Design:
    """Connectivity of one module, with cell pin directions from its models."""

    def __init__(self, module, directions):
        self.module = module
        self.directions = directions  # cell -> {pin: direction}
        self.driver = {}               # net -> (instance, pin) or ("<port>", port)
        self.loads = defaultdict(list)
        self.pins = {}                 # (instance, pin bit) -> net
        self.cells = {}

        alias = {}
        for left, right in module.aliases:
            alias[left] = right

        def net_of(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        for port, direction in module.ports.items():
            if direction == "input":
                self.driver[net_of(port)] = ("<port>", port)
            else:
                self.loads[net_of(port)].append(("<port>", port))

        for name, (cell, pins) in module.instances.items():
            self.cells[name] = cell
            cell_directions = directions.get(cell)
            if cell_directions is None:
                raise KeyError(f"no port directions for cell {cell} ({name})")
            for pin, expression in pins.items():
                bits = module.bits(expression)
                pin_bits = [bit for bit in cell_directions if bit == pin or bit.startswith(pin + "[")]
                if not pin_bits:
                    raise KeyError(f"{cell} has no pin {pin} ({name})")
                if len(pin_bits) != len(bits):
                    raise ValueError(f"{name}.{pin}: {len(bits)} nets for {len(pin_bits)} bits")
                for pin_bit, net in zip(pin_bits, bits):
                    net = net_of(net)
                    self.pins[(name, pin_bit)] = net
                    if cell_directions[pin_bit] == "output":
                        self.driver[net] = (name, pin_bit)
                    else:
                        self.loads[net].append((name, pin_bit))


def port_directions(paths):
    """Pin directions of every module in the given Verilog files, in order."""
    result = {}
    for name, module in read_modules(paths).items():
        result[name] = {bit: module.ports[bit] for bit in module.port_order}
    return result
