"""Placed components, rows and core of a DEF, read line by line."""

import re


class Components:
    def __init__(self, path):
        self.units = 1000
        self.components = {}
        rows = []
        section = None
        entry = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.units = int(words[3])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    width = count * step
                    rows.append((x, y, x + width))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                    break
                elif section == "components":
                    entry += " " + line.strip()
                    if entry.rstrip().endswith(";"):
                        self._component(entry)
                        entry = ""
        if not rows:
            raise SystemExit(f"{path}: no rows")
        units = self.units
        heights = sorted({row[1] for row in rows})
        row_height = heights[1] - heights[0] if len(heights) > 1 else 270
        self.core = (min(row[0] for row in rows) / units, heights[0] / units,
                     max(row[2] for row in rows) / units, (heights[-1] + row_height) / units)

    def _component(self, entry):
        words = entry.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        if len(words) < 3 or not placed:
            return
        self.components[words[1]] = (words[2], int(placed.group(2)) / self.units,
                                     int(placed.group(3)) / self.units, placed.group(4))


def read_components(path):
    return Components(path)
