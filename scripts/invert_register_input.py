"""Copy a flat netlist with an inverter added before the D pin of one register.

usage: invert_register_input.py NETLIST REGISTER > OUT
"""

import re
import sys

netlist, register = sys.argv[1], sys.argv[2]
text = open(netlist).read()

# a register's instance is its RTL name with the mapped cell's suffix
pattern = re.compile(r"^(\s*\S+\s+\\?" + re.escape(register) + r"\$\S*\s+\()(.*?)(\);)", re.M | re.S)
matches = list(pattern.finditer(text))
if len(matches) != 1:
    sys.exit(f"{len(matches)} instances match the register {register}, need exactly one")

match = matches[0]
pins = match.group(2)
data = re.search(r"\.D\(([^()]*)\)", pins)
if not data:
    sys.exit(f"the register {register} has no D pin")

inverted = "bad_inverted_d"
if re.search(rf"\b{inverted}\b", text):
    sys.exit(f"the netlist already holds {inverted}")
pins = pins[:data.start(1)] + inverted + pins[data.end(1):]
inverter = f" INVx1_ASAP7_75t_R bad_inverter (.A({data.group(1).strip()}),\n    .Y({inverted}));\n"
text = text[:match.start()] + inverter + match.group(1) + pins + match.group(3) + text[match.end():]

# the new net is declared beside the module's first wire
first_wire = re.search(r"^\s*wire\b", text, re.M)
text = text[:first_wire.start()] + f"\n wire {inverted};" + text[first_wire.start():]
sys.stdout.write(text)
