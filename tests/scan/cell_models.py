#!/usr/bin/env python3
"""Write simulation models of the standard cells a netlist uses, from the
functions in their Liberty files."""

import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_PATTERN = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\\?\S+\s*\(", re.M)
DEF_CELL_PATTERN = re.compile(r"^\s*-\s+\S+\s+([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\b", re.M)

# Flops change their output 1 ps after the clock edge. Clock trees and gates
# have no delay in these models, so without it a flop behind a deeper branch
# would take its neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = 1

BRACES = re.compile(r'[{}"]')


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def group_body(text, start):
    """Text between the brace that follows start and its partner."""
    open_at = text.index("{", start)
    depth = 0
    quoted = False
    for match in BRACES.finditer(text, open_at):
        char = match.group()
        if char == '"':
            quoted = not quoted
        elif quoted:
            continue
        elif char == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[open_at + 1:match.start()]
    raise ValueError("unbalanced group")


def top_groups(body, kind):
    """(name, body) of each group of one kind at the outer level of body."""
    result = []
    position = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(body, position)
        if not match:
            return result
        inner = group_body(body, match.start())
        result.append((match.group(1).strip().strip('"'), inner))
        position = match.end() + len(inner)


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def expression(function, names):
    """Liberty function to a Verilog expression over the given names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\s+", function)
    if "".join(tokens) != function:
        raise ValueError(f"cannot read function {function!r}")
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand = token not in "!*&+|^()'"
        # adjacent operands or groups mean AND
        if previous is not None and (previous == ")" or previous not in "!*&+|^(") and (operand or token in "(!"):
            out.append("&")
        if token == "'":
            raise ValueError(f"postfix negation in {function!r}")
        if operand and token not in "01":
            if token not in names:
                raise ValueError(f"unknown name {token} in {function!r}")
            out.append(names[token])
        elif token in "01":
            out.append("1'b" + token)
        else:
            out.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        previous = token
    return " ".join(out)


def used_inputs(function, inputs):
    names = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", function))
    return [pin for pin in inputs if pin in names]


def exact_function(name, inputs, body):
    """A function that gives X only where the inputs leave the output open."""
    width = len(inputs)
    lines = [
        f"  function automatic logic {name}_plain(input logic [{width - 1}:0] v);",
        f"    return {body};",
        "  endfunction",
        f"  function automatic logic {name}(input logic [{width - 1}:0] v);",
        f"    logic [{width - 1}:0] w;",
        "    logic result;",
        "    if (!$isunknown(v)) begin",
        f"      return {name}_plain(v);",
        "    end",
        "    result = 1'bx;",
        f"    for (int m = 0; m < {1 << width}; m++) begin",
        "      w = v;",
        f"      for (int i = 0; i < {width}; i++) begin",
        "        if (v[i] !== 1'b0 && v[i] !== 1'b1) begin",
        "          w[i] = m[i];",
        "        end",
        "      end",
        "      if (m == 0) begin",
        f"        result = {name}_plain(w);",
        f"      end else if ({name}_plain(w) !== result) begin",
        "        return 1'bx;",
        "      end",
        "    end",
        "    return result;",
        "  endfunction",
    ]
    return lines


def packed(inputs):
    return "{" + ", ".join(reversed(inputs)) + "}"


def edge(expression_text, where):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", expression_text)
    if not match:
        raise ValueError(f"{where}: cannot take an edge of {expression_text!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


def cell_model(name, body):
    pins = top_groups(body, "pin")
    inputs = [pin for pin, text in pins if attribute(text, "direction") == "input"]
    outputs = [(pin, text) for pin, text in pins if attribute(text, "direction") == "output"]
    flops = top_groups(body, "ff")
    if top_groups(body, "latch") or "statetable" in body:
        raise ValueError(f"{name}: latches and state tables need a written model")

    ports = [f"input {pin}" for pin in inputs] + [f"output {pin}" for pin, _ in outputs]
    lines = [f"module {name} ({', '.join(ports)});"]

    state = {}
    if flops:
        if len(flops) > 1:
            raise ValueError(f"{name}: more than one ff group")
        variables, text = flops[0]
        state_name, inverse_name = [part.strip() for part in variables.split(",")]
        state = {state_name: state_name, inverse_name: f"(~{state_name})"}
        lines.append(f"  reg {state_name};")
        next_state = attribute(text, "next_state")
        data = used_inputs(next_state, inputs)
        data_index = {pin: f"v[{position}]" for position, pin in enumerate(data)}
        lines += exact_function("next_state", data, expression(next_state, data_index))
        events = [edge(attribute(text, "clocked_on"), name)]
        clear = attribute(text, "clear")
        preset = attribute(text, "preset")
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state_name, "T": f"~{state_name}"}
        branches = []
        if clear and preset:
            value = both[attribute(text, "clear_preset_var1") or "X"]
            branches.append(f"if (({expression(clear, dict(zip(inputs, inputs)))}) && "
                            f"({expression(preset, dict(zip(inputs, inputs)))})) {state_name} <= #{CLOCK_TO_OUTPUT} {value};")
        for control, value in ((clear, "1'b0"), (preset, "1'b1")):
            if control:
                events.append(edge(control, name))
                condition = expression(control, dict(zip(inputs, inputs)))
                branches.append(f"if ({condition}) {state_name} <= #{CLOCK_TO_OUTPUT} {value};")
        branches.append(f"{state_name} <= #{CLOCK_TO_OUTPUT} next_state({packed(data)});")
        lines.append(f"  always @({' or '.join(events)}) begin")
        lines.append("    " + "\n    else ".join(branches))
        lines.append("  end")

    for number, (pin, text) in enumerate(outputs):
        function = attribute(text, "function")
        if function is None:
            raise ValueError(f"{name}: output {pin} has no function")
        if state:
            lines.append(f"  assign {pin} = {expression(function, state)};")
        elif not used_inputs(function, inputs):
            lines.append(f"  assign {pin} = {expression(function, {})};")
        else:
            data = used_inputs(function, inputs)
            data_index = {pin: f"v[{position}]" for position, pin in enumerate(data)}
            lines += exact_function(f"out{number}", data, expression(function, data_index))
            lines.append(f"  assign {pin} = out{number}({packed(data)});")
    lines.append("endmodule")
    return "\n".join(lines)


def clock_gate_wrapper(name):
    return "\n".join([
        f"module {name} (input CLK, input ENA, input SE, output GCLK);",
        "  rce_sim_clock_gate u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));",
        "endmodule",
    ])


def lockup_latch_model(name):
    """The kit's DLL latches, transparent while CLK is low; Liberty gives a latch group."""
    return "\n".join([
        f"module {name} (input CLK, input D, output Q);",
        "  reg state;",
        "  always @(CLK or D) begin",
        "    if (CLK === 1'b0) begin",
        f"      state <= #{CLOCK_TO_OUTPUT} D;",
        "    end else if (CLK !== 1'b1) begin",
        f"      state <= #{CLOCK_TO_OUTPUT} 1'bx;",
        "    end",
        "  end",
        "  assign Q = state;",
        "endmodule",
    ])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", action="append", default=[], help="Liberty file, plain or gzip")
    parser.add_argument("--netlist", action="append", default=[], help="Verilog netlist or DEF")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    wanted = set()
    for netlist in args.netlist:
        text = read_text(netlist)
        pattern = DEF_CELL_PATTERN if netlist.endswith(".def") else CELL_PATTERN
        wanted.update(pattern.findall(text))
    if not wanted:
        sys.exit("no ASAP7 cells found in the netlists")

    bodies = {}
    for lib in args.lib:
        text = read_text(lib)
        for match in re.finditer(r"cell \(\"?(\w+)", text):
            if match.group(1) in wanted and match.group(1) not in bodies:
                bodies[match.group(1)] = group_body(text, match.start())

    models = []
    missing = []
    for name in sorted(wanted):
        # clock gates have a state table rather than a function
        if name.startswith("ICG"):
            models.append(clock_gate_wrapper(name))
        elif name.startswith("DLL"):
            models.append(lockup_latch_model(name))
        elif name.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {name} ();\nendmodule")
        elif name in bodies:
            models.append(cell_model(name, bodies[name]))
        else:
            missing.append(name)
    if missing:
        sys.exit(f"no Liberty cell for: {' '.join(missing)}")

    header = [
        "// Generated by tests/scan/cell_models.py from the Liberty functions of these files:",
        *[f"//   {Path(lib).name}" for lib in args.lib],
        "// Clock gates wrap the written model in tests/scan/clock_gate.v; DLL latches are written here.",
        "`timescale 1ps/1ps",
        "",
    ]
    Path(args.output).write_text("\n".join(header) + "\n\n".join(models) + "\n")
    print(f"{len(models)} cell models in {args.output}")


if __name__ == "__main__":
    main()
