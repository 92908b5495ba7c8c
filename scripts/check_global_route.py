"""Fail a global route that left overflow, from the router's log."""

import re
import sys

text = open(sys.argv[1], errors="replace").read()
totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
if not totals:
    sys.exit(f"check_global_route: no usage table in {sys.argv[1]}")
overflow = [int(horizontal) + int(vertical) for _, horizontal, vertical in totals]
print(f"check_global_route: overflow after each routing {overflow}")
if overflow[-1] > 0:
    sys.exit(f"check_global_route: {overflow[-1]} overflowing edges")
