"""East outputs as the MLSE sees them, from the sessions of scripts/east_outputs.tcl."""

import argparse
import csv
import re
import sys
from pathlib import Path

from rst_tables import list_table

FIGURES = ("reference_late", "reference_early", "latest", "earliest", "period", "budget", "min_delay",
           "setup_uncertainty", "hold_uncertainty", "setup_slack", "setup_reference", "setup_crpr",
           "hold_slack", "hold_reference", "hold_crpr")
FLAT_FIGURES = ("mean_late", "mean_early")
CORNER_NAMES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def read_sessions(paths, lanes):
    sessions = {}
    for path in paths:
        if not path.is_file():
            sys.exit(f"east_outputs: missing {path}")
        with open(path) as table:
            rows = list(csv.DictReader((line for line in table if not line.startswith("#")), delimiter="\t"))
        if not rows:
            sys.exit(f"east_outputs: no rows in {path}")
        for row in rows:
            key = (row["timing"], row["corner"], row["lane"])
            needed = FIGURES + (FLAT_FIGURES if row["timing"] == "flat" else ())
            try:
                for name in needed:
                    row[name] = float(row[name])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"east_outputs: {path}: lane {row.get('lane')} has no number for {name}")
            if key in sessions:
                sys.exit(f"east_outputs: {path}: lane {row['lane']} twice for {row['timing']} at {row['corner']}")
            sessions[key] = row
        found = {row["lane"] for row in rows}
        if found != set(lanes):
            sys.exit(f"east_outputs: {path}: lanes {' '.join(sorted(found))}, not {' '.join(lanes)}")
    return sessions


def signoff_paths(path):
    """Sign-off's reported paths to the east outputs, by lane: slack, port, reference and its arrival (ps)."""
    text = Path(path).read_text()
    found = {}
    for block in text.split("Startpoint:")[1:]:
        end = re.search(r"Endpoint: (out(\d+)_\S+) \(output port clocked by lclk\d+\)", block)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not end or not slack:
            continue
        period = re.findall(r"(\d+\.\d+)\s+\d+\.\d+\s+clock lclk\d+ \(rise edge\)", block)
        reference = re.search(r"(\d+\.\d+) \^ (\S+/CLK) \(\S+\)\s*\n\s+-?\d+\.\d+\s+\d+\.\d+\s+clock uncertainty", block)
        if len(period) < 2 or not reference:
            sys.exit(f"east_outputs: {path}: the path to {end.group(1)} has no reference register")
        lane = end.group(2)
        row = (1000 * float(slack.group(1)), end.group(1), reference.group(2),
               1000 * (float(reference.group(1)) - float(period[1])))
        if lane not in found or row[0] < found[lane][0]:
            found[lane] = row
    return found


parser = argparse.ArgumentParser()
parser.add_argument("sessions", nargs="+", type=Path)
parser.add_argument("--lanes", required=True)
parser.add_argument("--corners", default="slow fast", help="corners that the flat sessions must cover")
parser.add_argument("--signoff-report", help="sign-off's setup report of the top at SS")
parser.add_argument("--run", required=True)
parser.add_argument("--rst", type=Path)
arguments = parser.parse_args()

lanes = arguments.lanes.split()
sessions = read_sessions(arguments.sessions, lanes)
corners = [corner for corner in CORNER_NAMES if ("flat", corner, lanes[0]) in sessions]
missing = [corner for corner in arguments.corners.split() if corner not in corners]
if missing:
    sys.exit(f"east_outputs: no flat session at {', '.join(missing)}")

# Against the integration notes' reference the MLSE's capture edge comes at
# the port registers' mean arrival, late for setup and early for hold.
misses = []
print(f"run {arguments.run}, ps from the lclkN port edge")
print(f"{'lane':4} {'corner':7} {'latest':>7} {'earliest':>8} {'window':>7} {'mean late':>9} {'mean early':>10} "
      f"{'setup':>6} {'hold':>6}  latest port")
margins = {}
for lane in lanes:
    for corner in corners:
        row = sessions[("flat", corner, lane)]
        window = row["period"] + row["earliest"] - row["latest"]
        setup = row["period"] + row["mean_late"] - row["setup_uncertainty"] - row["budget"] - row["latest"]
        hold = row["earliest"] - row["mean_early"] - row["hold_uncertainty"] + row["min_delay"]
        margins[(lane, corner)] = (window, setup, hold)
        verdict = "ok"
        if setup < 0 or hold < 0:
            verdict = "FAIL"
            misses.append(f"lane {lane} at {corner}: setup {setup:+.1f} ps, hold {hold:+.1f} ps")
        print(f"{lane:4} {corner:7} {row['latest']:7.1f} {row['earliest']:8.1f} {window:7.1f} {row['mean_late']:9.1f} "
              f"{row['mean_early']:10.1f} {setup:+6.1f} {hold:+6.1f}  {row['latest_port']}  {verdict}")

# The timers' own readings of the worst path: flat, the router with the
# lanes' views, and sign-off.
signoff = None
if arguments.signoff_report:
    if not Path(arguments.signoff_report).is_file():
        sys.exit(f"east_outputs: missing sign-off report {arguments.signoff_report}")
    signoff = signoff_paths(arguments.signoff_report)
print("\nworst setup at SS as each timer reads it: slack, reference register and the arrival it counts from (ps)")
readings = []
for lane in lanes:
    flat = sessions.get(("flat", "slow", lane))
    view = sessions.get(("view", "slow", lane))
    line = [f"lane {lane}"]
    if flat:
        line.append(f"flat {flat['setup_slack']:+.1f} at {flat['latest_port']} from {flat['reference']} "
                    f"{flat['setup_reference']:.1f} + {flat['setup_crpr']:.1f} (late {flat['reference_late']:.1f})")
    if view:
        line.append(f"views {view['setup_slack']:+.1f} from {view['reference']} "
                    f"{view['setup_reference']:.1f} + {view['setup_crpr']:.1f} (late {view['reference_late']:.1f})")
    if signoff is not None:
        if lane in signoff:
            slack, port, pin, arrival = signoff[lane]
            line.append(f"sign-off {slack:+.1f} at {port} from {pin} {arrival:.1f}")
        else:
            line.append("sign-off: no east output of this lane among its reported paths")
    print("  ".join(line))
    readings.append((lane, flat, view, signoff.get(lane) if signoff is not None else None))
if signoff is None:
    print("sign-off's report was not read")

if arguments.rst:
    rows = []
    for lane in lanes:
        cells = [lane]
        for corner in ("slow", "fast"):
            if corner in corners:
                row = sessions[("flat", corner, lane)]
                cells.append(f"{row['latest']:.1f} / {row['earliest']:.1f}")
        slow = margins.get((lane, "slow"))
        fast = margins.get((lane, "fast"))
        cells += [f"{slow[0]:.1f}" if slow else "-", f"{slow[1]:+.1f}" if slow else "-", f"{fast[2]:+.1f}" if fast else "-"]
        rows.append(cells)
    header = ["lane"] + [f"{CORNER_NAMES[corner]} latest / earliest" for corner in ("slow", "fast") if corner in corners]
    header += ["SS window", "SS setup margin", "FF hold margin"]
    text = [f".. Generated by scripts/east_outputs.py ({arguments.run}).\n",
            list_table("East outputs from the lclkN port edge (ps)", header, rows)]
    rows = []
    for lane, flat, view, reported in readings:
        rows.append([lane,
                     f"{flat['setup_slack']:+.1f}, {flat['setup_reference']:.1f} + {flat['setup_crpr']:.1f}" if flat else "-",
                     f"{view['setup_slack']:+.1f}, {view['setup_reference']:.1f} + {view['setup_crpr']:.1f}" if view else "-",
                     f"{reported[0]:+.1f}, {reported[3]:.1f}" if reported else "-"])
    text.append(list_table("Worst east output setup at SS: slack, reference arrival and credit (ps)",
                           ["lane", "flat", "router on the lanes' views", "sign-off"], rows))
    arguments.rst.write_text("\n".join(text))

if misses:
    sys.exit("east_outputs: " + "; ".join(misses))
