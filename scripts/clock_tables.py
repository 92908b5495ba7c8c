"""Readers for the clock tables that measure_clocks.tcl writes."""

import csv
import math


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    return rows


def number(text):
    value = float(text)
    return None if math.isnan(value) else value
