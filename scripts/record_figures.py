#!/usr/bin/env python3
"""Write runs/signoff.csv from sign-off reports.

Each named level's figures that the record keeps are copied, as sign-off
wrote them, from its report.json; levels that are not named keep their rows.
"""
import argparse
import csv
import json
import sys

KEPT = ["bench_symbols_per_cycle", "cell_area_um2", "core_area_um2", "die_area_um2",
        "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns",
        "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um"]


def number(value):
    text = f"{value:.6g}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", action="append", default=[], help="NAME=report.json")
    parser.add_argument("--drop", action="append", default=[], help="a level whose rows go")
    args = parser.parse_args()

    rows = {}
    with open(args.csv) as handle:
        for row in csv.DictReader(handle):
            rows[(row["name"], row["figure"])] = row["value"]
    for name in args.drop:
        rows = {key: value for key, value in rows.items() if key[0] != name}
    for entry in args.report:
        name, path = entry.split("=", 1)
        with open(path) as handle:
            figures = json.load(handle)["figures"]
        missing = [figure for figure in KEPT if figure not in figures]
        if missing:
            sys.exit(f"record_figures: {path} has no {', '.join(missing)}")
        for figure in KEPT:
            rows[(name, figure)] = number(figures[figure])
    with open(args.csv, "w", newline="") as handle:
        handle.write("name,figure,value\n")
        for (name, figure) in sorted(rows):
            handle.write(f"{name},{figure},{rows[(name, figure)]}\n")


if __name__ == "__main__":
    main()
