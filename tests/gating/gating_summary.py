#!/usr/bin/env python3
"""Per-region summary and verdict of the gating check's runs."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LINE = re.compile(r"^GATING region=(\S+) property=(\S+) scope=(\S+) enabled=(\d+) failures=(\d+)"
                  r" first_failure=([0-9.]+)$")

# regions of the specification's tables and the checkers that report them
LANE_REGIONS = ["sample", "history", "tap0", "tap1", "tap2", "tap3", "pair0", "pair1", "term_sum",
                "coef_load", "coef_in_use", "tap_setup", "config_copy", "error", "capture_stage",
                "held_capture", "probe", "ring_registers", "transfer_copy", "status_copy"]
TOP_REGIONS = ([f"lane_memory{n}" for n in range(4)] + [f"capture_copy{n}" for n in range(4)]
               + ["settings_copy", "held_settings", "status", "engine_slot", "engine_pipeline",
                  "engine_offset0", "engine_offset1", "engine_offset2", "engine_offset8",
                  "engine_offset9"]
               + [f"bank{n}_group{g}" for n in range(4) for g in range(4)])
EXPECTED = {f"lane.{name}": 4 for name in LANE_REGIONS}
EXPECTED.update({f"top.{name}": 1 for name in TOP_REGIONS})
PROPERTIES = {"lane.transfer_copy": 2}


def instance(scope):
    """The lane a lane checker sits in, or 'top'."""
    match = re.search(r"\.(u_lane\d)\.u_gating\.", scope)
    return match.group(1) if match else "top"


def read_runs(directory, runs):
    """(name, exit status, seconds) of each run, None where it was not recorded."""
    table = {}
    path = directory / "runs.tsv"
    if path.exists():
        for row in path.read_text().splitlines()[1:]:
            name, status, milliseconds = row.split("\t")
            table[name] = (int(status), int(milliseconds) / 1000)
    return [(name, *table.get(name, (None, None))) for name in runs]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, type=Path)
    parser.add_argument("--runs", required=True, help="run names, space separated")
    parser.add_argument("--known-misses", default="", help="RUN:REGION pairs, space separated")
    parser.add_argument("--source", default="", help="source tree, for the summary's heading")
    args = parser.parse_args()

    runs = args.runs.split()
    known = set(args.known_misses.split())
    problems = []
    misses = []
    # (region, instance) -> property -> [enabled, failures]
    totals = defaultdict(lambda: defaultdict(lambda: [0, 0]))
    run_rows = []

    for name, status, seconds in read_runs(args.dir, runs):
        log = args.dir / f"{name}.log"
        if status is None or not log.exists():
            problems.append(f"{name}: no run recorded")
            run_rows.append((name, "-", "-", "not run", 0))
            continue
        text = log.read_text(errors="replace").splitlines()
        seen = defaultdict(int)
        failures = 0
        for line in text:
            if not line.startswith("GATING "):
                continue
            match = LINE.match(line)
            if not match:
                problems.append(f"{name}: unparsed line: {line}")
                continue
            region, prop, scope, enabled, failed, first = match.groups()
            seen[region] += 1
            entry = totals[(region, instance(scope))][prop]
            entry[0] += int(enabled)
            entry[1] += int(failed)
            failures += int(failed)
            if int(failed):
                key = f"{name}:{region}"
                text_line = (f"{name}: {region} {prop} in {instance(scope)}, {failed} cycles,"
                             f" first at {first} ns")
                accepted = key in known
                misses.append(f"{text_line}: {'accepted' if accepted else 'not accepted'} ({key})")
                if not accepted:
                    problems.append(f"{text_line}, which GATING_KNOWN_MISSES does not name")
        bench = "pass" if any(line == "BENCH PASS" for line in text) else "fail"
        if bench != "pass" or any(line == "BENCH FAIL" for line in text):
            bench = "fail"
            problems.append(f"{name}: the testbench did not pass")
        if status != 0 and failures == 0:
            problems.append(f"{name}: the simulator exited {status} without a gating failure")
        for region, count in EXPECTED.items():
            expected = count * PROPERTIES.get(region, 1)
            if seen[region] != expected:
                problems.append(f"{name}: {region} reported {seen[region]} times, expected {expected}")
        for region in seen:
            if region not in EXPECTED:
                problems.append(f"{name}: unknown region {region}")
        run_rows.append((name, status, f"{seconds:.1f}", bench, failures))

    # every checker must have judged its enable high at least once
    for region, count in EXPECTED.items():
        instances = sorted(i for (r, i) in totals if r == region)
        if len(instances) < count:
            problems.append(f"{region}: {count - len(instances)} of its checkers never reported")
        for inst in instances:
            for prop, (enabled, _) in totals[(region, inst)].items():
                if enabled == 0:
                    problems.append(f"{region} {prop} in {inst}: enable never judged high in any run")

    lines = [f"Gating check of {args.source or 'the sources'}", ""]
    lines.append(f"{'run':<16}{'exit':>6}{'seconds':>9}  {'bench':<8}{'gating failures':>16}")
    for name, status, seconds, bench, failures in run_rows:
        lines.append(f"{name:<16}{status!s:>6}{seconds:>9}  {bench:<8}{failures:>16}")
    lines += ["", f"{'region':<24}{'properties':>11}{'checkers':>9}{'cycles enabled':>16}{'failures':>10}"]
    for region in EXPECTED:
        keys = [k for k in totals if k[0] == region]
        properties = {p for k in keys for p in totals[k]}
        enabled = sum(max(v[0] for v in totals[k].values()) for k in keys)
        failed = sum(v[1] for k in keys for v in totals[k].values())
        lines.append(f"{region:<24}{len(properties):>11}{len(keys):>9}{enabled:>16}{failed:>10}")
    if misses:
        lines += ["", "Misses of the rule, with their keys for GATING_KNOWN_MISSES:"] + [f"  {m}" for m in misses]
    unused = sorted(known - {m.rsplit("(", 1)[1].rstrip(")") for m in misses})
    if unused:
        lines += ["", "GATING_KNOWN_MISSES names misses that did not occur: " + " ".join(unused)]
    if problems:
        lines += ["", "FAIL:"] + [f"  {p}" for p in problems]
    lines += ["", "gating check: " + ("FAIL" if problems else "PASS")]
    summary = "\n".join(lines) + "\n"
    (args.dir / "summary.txt").write_text(summary)
    print(summary, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
