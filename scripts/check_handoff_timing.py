#!/usr/bin/env python3
"""Worst slack of the hand-off views, timed in a fresh session, against the
level's sign-off report."""

import argparse
import json
import re
import sys

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
LINE = re.compile(r"^(\S+) timing (\S+) (\S+): .* setup ([+-][\d.]+) ps, hold ([+-][\d.]+) ps, (\S+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="LEVEL=FILE",
                        help="sign-off report.json of a level")
    parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ps")
    parser.add_argument("summaries", nargs="+", help="open-check summaries of the timing views")
    args = parser.parse_args()

    figures = {}
    for item in args.report:
        level, _, path = item.partition("=")
        try:
            with open(path) as file:
                figures[level] = json.load(file)["figures"]
        except (OSError, ValueError, KeyError) as error:
            print(f"FAIL {level}: no sign-off figures in {path} ({error})")
            return 1

    failed = 0
    print(f"{'level':<11} {'mode':<6} {'corner':<8} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}")
    for summary in args.summaries:
        with open(summary) as file:
            text = file.read().strip()
        match = LINE.match(text)
        if not match:
            print(f"FAIL {summary}: no slack line")
            failed += 1
            continue
        level, mode, corner, setup, hold, verdict = match.groups()
        row = [float(setup), None, float(hold), None]
        for index, kind in ((1, "setup"), (3, "hold")):
            key = f"{kind}_slack_{mode}_{CORNERS.get(corner, corner)}_ns"
            if key in figures.get(level, {}):
                row[index] = 1000 * figures[level][key]
        note = ""
        if None in row:
            note = "FAIL (no sign-off figure)"
        elif max(abs(row[0] - row[1]), abs(row[2] - row[3])) > args.tolerance:
            note = f"FAIL (more than {args.tolerance} ps from sign-off)"
        if note:
            failed += 1
        shown = ["" if value is None else f"{value:+.1f}" for value in row]
        print(f"{level:<11} {mode:<6} {corner:<8} {shown[0]:>8} {shown[1]:>9} {shown[2]:>8} {shown[3]:>9} {note}")

    print(f"{failed} of {len(args.summaries)} views off sign-off" if failed else
          f"every view within {args.tolerance} ps of sign-off")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
