#!/usr/bin/env python3
"""Slot schedule of the RLS engine around an RLS_CLEAR, cycle by cycle in aclk.

We model only what decides which captures a clear costs: the six-cycle phase,
the pending captures and their age order, the lanes passed over while their
update is in its first two slots, the clear requests and the drop rules of the
specification's Re-initialization section. Each case runs twice, without and
with one clear, and compares every lane's drops.
"""

import argparse
import multiprocessing
import random
import sys

LANES = 4
PHASES = 6

# last arrival, counted from the start of the re-initialization's slot, of a
# capture measured with the set from before it
OLD_SET_CYCLES = 31


def run(arrivals, clear, captures_first, horizon):
    """Drops and re-initialization slots of each lane for one arrival pattern."""
    phase = 0
    pending = [False] * LANES
    clear_request = [False] * LANES
    older = [[a < b for b in range(LANES)] for a in range(LANES)]
    ages = [None, None, None]
    old_set_until = [-1] * LANES
    drops = [0] * LANES
    slots = [[] for _ in range(LANES)]
    served = [[] for _ in range(LANES)]
    arriving = [set(times) for times in arrivals]
    waiting_since = [None] * LANES

    for cycle in range(horizon):
        valid = [cycle in arriving[lane] for lane in range(LANES)]
        clear_now = [clear is not None and cycle == clear[0] and bool(clear[1] >> lane & 1)
                     for lane in range(LANES)]

        in_flight = [False] * LANES
        busy = [False] * LANES
        for age, entry in enumerate(ages):
            if entry is None:
                continue
            lanes, is_clear = entry
            for lane in lanes:
                if is_clear:
                    in_flight[lane] = True
                if age < 2:
                    busy[lane] = True

        clearing = [clear_request[n] or clear_now[n] or in_flight[n] for n in range(LANES)]
        accepted = [valid[n] and not clearing[n] and cycle >= old_set_until[n] for n in range(LANES)]

        choose = phase == 5
        if captures_first:
            eligible = [choose and pending[n] and not busy[n] and not valid[n] for n in range(LANES)]
            ready = [choose and not any(eligible) and clear_request[n] and not busy[n] for n in range(LANES)]
        else:
            ready = [choose and clear_request[n] and not busy[n] for n in range(LANES)]
            eligible = [choose and not any(ready) and pending[n] and not busy[n] and not valid[n]
                        for n in range(LANES)]
        pick = [eligible[n] and not any(eligible[m] and older[m][n] for m in range(LANES))
                for n in range(LANES)]
        start_clear = any(ready)
        start = ready if start_clear else pick

        for n in range(LANES):
            if valid[n] and not accepted[n]:
                drops[n] += 1
            if accepted[n] and pending[n]:
                drops[n] += 1
            if pending[n] and clear_now[n] and not start[n]:
                drops[n] += 1
            if pick[n] and not start_clear:
                served[n].append((cycle, waiting_since[n]))
            if start_clear and ready[n]:
                slots[n].append(cycle)
                old_set_until[n] = cycle + OLD_SET_CYCLES

        for a in range(LANES):
            for b in range(LANES):
                if a == b:
                    continue
                if accepted[a] and accepted[b]:
                    older[a][b] = a < b
                elif accepted[b]:
                    older[a][b] = True
                elif accepted[a]:
                    older[a][b] = False

        for n in range(LANES):
            if accepted[n]:
                waiting_since[n] = cycle
        pending = [(pending[n] and not start[n] and not clear_now[n]) or accepted[n] for n in range(LANES)]
        clear_request = [(clear_request[n] and not (start_clear and start[n])) or clear_now[n]
                         for n in range(LANES)]
        if choose:
            chosen = [n for n in range(LANES) if start[n]]
            ages = [(chosen, start_clear) if chosen else None, ages[0], ages[1]]
        phase = (phase + 1) % PHASES
    return drops, slots, served


def pattern(rng, horizon):
    """Arrival cycles of each lane: first arrivals within one interval, intervals of 29 to 31."""
    aligned = rng.random() < 0.4
    first = rng.randint(60, 90)
    arrivals = []
    for _ in range(LANES):
        time = first + (rng.randint(0, 1) if aligned else rng.randint(0, 30))
        times = []
        while time < horizon:
            times.append(time)
            time += rng.choice((30, 30, 30, 31, 30, 31, 29))
        arrivals.append(times)
    return arrivals


def worst_cases(job):
    seed, count, captures_first = job
    rng = random.Random(seed)
    horizon = 330
    result = {"named": [0] * 3, "unnamed_lost": 0, "wait": 0, "slot_after_waiting": 0,
              "slot_after_in_flight": 0, "example": None}
    for _ in range(count):
        arrivals = pattern(rng, horizon)
        clear = (rng.randint(150, 215), rng.randint(1, 15))
        base_drops, _, base_served = run(arrivals, None, captures_first, horizon)
        drops, slots, served = run(arrivals, clear, captures_first, horizon)

        for lane in range(LANES):
            for start, arrival in base_served[lane]:
                result["wait"] = max(result["wait"], start - arrival)
            lost = drops[lane] - base_drops[lane]
            if clear[1] >> lane & 1:
                result["named"][min(lost, 2)] += 1
                if lost > 2 and result["example"] is None:
                    result["example"] = ("named", lane, clear, arrivals)
                # an update in flight is passed over until 18 cycles after its start
                flight = [arrival for start, arrival in served[lane] if start <= clear[0] < start + 18]
                waiting = [t for t in arrivals[lane] if t <= clear[0]
                           and not any(arrival == t for _, arrival in served[lane])]
                if flight:
                    key, since = "slot_after_in_flight", flight[-1]
                elif waiting and waiting[-1] > max([a for _, a in served[lane] if a <= clear[0]] + [-1]):
                    key, since = "slot_after_waiting", waiting[-1]
                else:
                    key, since = "slot_after_idle", clear[0]
                result[key] = max(result.get(key, 0), slots[lane][0] - since)
                if lost > 2:
                    result["named_over"] = result.get("named_over", 0) + 1
            elif lost != 0:
                result["unnamed_lost"] += 1
                if result["example"] is None:
                    result["example"] = ("unnamed", lane, clear, arrivals)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", type=int, default=120000)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--release-1-1", action="store_true",
                        help="re-initializations ahead of waiting captures, as in release 1.1")
    args = parser.parse_args()

    per_job = args.cases // args.jobs
    jobs = [(seed, per_job, not args.release_1_1) for seed in range(1, args.jobs + 1)]
    with multiprocessing.Pool(args.jobs) as pool:
        parts = pool.map(worst_cases, jobs)

    named = [sum(p["named"][k] for p in parts) for k in range(3)]
    named_over = sum(p.get("named_over", 0) for p in parts)
    unnamed_lost = sum(p["unnamed_lost"] for p in parts)
    wait = max(p["wait"] for p in parts)
    after_waiting = max(p["slot_after_waiting"] for p in parts)
    after_in_flight = max(p["slot_after_in_flight"] for p in parts)
    after_idle = max(p.get("slot_after_idle", 0) for p in parts)
    example = next((p["example"] for p in parts if p["example"]), None)

    print(f"cases {per_job * args.jobs}, rule {'release 1.1' if args.release_1_1 else 'captures first'}")
    print(f"named lanes losing 0, 1, 2 captures: {named[0]} {named[1]} {named[2]}, more than 2: {named_over}")
    print(f"unnamed lanes that lost a capture: {unnamed_lost}")
    print(f"longest wait of a capture: {wait} cycles")
    print(f"re-initialization after the arrival of the capture waiting: {after_waiting} cycles, "
          f"of the capture in flight: {after_in_flight} cycles, after the clear of an idle lane: {after_idle} cycles")

    failures = []
    if unnamed_lost:
        failures.append("a clear cost a lane that it does not name a capture")
    if named_over:
        failures.append("a clear cost a named lane more than two captures")
    if wait > 24:
        failures.append("a capture waited more than 24 cycles")
    if after_waiting > 24 or after_in_flight > 55 or after_idle > 24:
        failures.append("a re-initialization started later than the specification allows")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        if example:
            print(f"first case: {example[0]} lane {example[1]}, clear at {example[2][0]} mask {example[2][1]:x}, "
                  f"arrivals {[times[:6] for times in example[3]]}")
        return 1
    print("PASS engine schedule")
    return 0


if __name__ == "__main__":
    sys.exit(main())
