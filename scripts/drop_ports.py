"""Copy a flat netlist with some output ports turned into inner wires.

usage: drop_ports.py NETLIST TOP PORT.. > OUT
"""

import re
import sys

netlist, top, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(netlist).read()
start = text.index(f"module {top}")
header_end = text.index(");", start)
header = text[start:header_end]
for port in ports:
    header = re.sub(rf",\s*{re.escape(port)}\b|\b{re.escape(port)}\s*,", "", header)
body = text[header_end:]
for port in ports:
    body = re.sub(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", body, flags=re.M)
sys.stdout.write(text[:start] + header + body)
