"""Fail on the flow log lines that mean a broken setup: unmatched constraints,
untimed endpoints, illegal macros and open supplies."""

import pathlib
import re
import sys

PATTERNS = [
    (r"There are ([1-9]\d*) unconstrained endpoints", "unconstrained endpoints"),
    (r"\[WARNING STA-\d+\].*(not found|matches nothing|no match)", "a constraint that matches nothing"),
    (r"\[(WARNING|ERROR) (MPL|DPL|IFP)-\d+\].*(overlap|outside|illegal|not legal)", "an illegal macro or cell"),
    (r"\[(WARNING|ERROR) PDN-\d+\].*(unconnected|not connected|no connection|floating)", "an unconnected supply"),
    (r"\[ERROR ", "an error"),
]

log_dir = pathlib.Path(sys.argv[1])
logs = sorted(log_dir.glob("*.log"))
if not logs:
    sys.exit(f"check_logs: no logs in {log_dir}")
found = []
for log in logs:
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        for pattern, meaning in PATTERNS:
            if re.search(pattern, line):
                found.append(f"{log.name}:{number}: {meaning}: {line.strip()}")
for line in found:
    print(line)
if found:
    sys.exit(f"check_logs: {len(found)} findings in {len(logs)} logs")
print(f"check_logs: {len(logs)} logs clean")
