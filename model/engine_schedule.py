#!/usr/bin/env python3
"""Slot schedule of the RLS engine around an RLS_CLEAR, cycle by cycle in aclk.

We model only what decides which captures a clear costs: the six-cycle phase,
the pending captures and their age order, the lanes passed over while their
update is in its first two slots, the clear requests and the drop rules of the
specification's Re-initialization section. Each case runs twice, without and
with one clear, and compares every lane's drops.

The ratio of the lane clock to aclk sets the capture interval (64 lane cycles)
and how long captures measured with an old set keep arriving; both follow
--lane-period, whose default is the speed grade's 0.888 ns.
"""

import argparse
import math
import multiprocessing
import random
import sys

LANES = 4
PHASES = 6
CAPTURE_WORDS = 64

# From the phase 5 that chooses a re-initialization to the send of its zero
# set: phase 0 begins on the next edge and the set goes out 17 edges later.
SEND_EDGES = 18

# Lane cycles from the send to the toggle of the last capture measured with
# the old set: up to 6 until the zero set is in use (the cycle that ends on
# the next lane edge, and word c + 5 when the synchronizer resolves late), and
# 8 from the word that takes the tag to the capture's toggle.
OLD_SET_LANE_CYCLES = 14

# aclk cycles from a toggle to the arrival at the engine, at the most
ARRIVAL_CYCLES = 6


def old_set_cycles(ratio):
    """First arrival cycle, counted from the choice of a re-initialization's
    slot, at which no capture measured with the set from before it can come."""
    return math.floor(SEND_EDGES + OLD_SET_LANE_CYCLES * ratio + ARRIVAL_CYCLES) + 1


# set by main() for the worker processes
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


def pattern(rng, horizon, interval):
    """Arrival cycles of each lane. The toggles come every interval (64 lane
    cycles in aclk cycles); each arrives on the first aclk edge after its
    toggle, or one later when the synchronizer resolves late. The lanes' first
    toggles fall within one aclk cycle (aligned) or one interval (spread)."""
    aligned = rng.random() < 0.4
    first = rng.uniform(60, 90)
    arrivals = []
    for _ in range(LANES):
        toggle = first + (rng.uniform(0, 1) if aligned else rng.uniform(0, interval))
        times = []
        while True:
            time = math.ceil(toggle) + rng.randint(0, 1)
            if time >= horizon:
                break
            times.append(time)
            toggle += interval
        arrivals.append(times)
    return arrivals


def worst_cases(job):
    global OLD_SET_CYCLES
    seed, count, captures_first, interval, old_set = job
    OLD_SET_CYCLES = old_set
    rng = random.Random(seed)
    horizon = 330
    result = {"named": [0] * 3, "unnamed_lost": 0, "wait": 0, "slot_after_waiting": 0,
              "slot_after_in_flight": 0, "example": None}
    for _ in range(count):
        arrivals = pattern(rng, horizon, interval)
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
                    # cycles by which the lane's third capture after the one in flight
                    # comes after the last arrival that the old set can still reach
                    later = [t for t in arrivals[lane] if t > since]
                    if len(later) >= 3:
                        margin = later[2] - (slots[lane][0] + OLD_SET_CYCLES - 1)
                        result["third_margin"] = min(result.get("third_margin", margin), margin)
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
    parser.add_argument("--lane-period", type=float, default=0.888,
                        help="lane clock period in ns (default 0.888, the 1.125 GHz speed grade)")
    parser.add_argument("--aclk-period", type=float, default=2.0, help="aclk period in ns")
    args = parser.parse_args()

    ratio = args.lane_period / args.aclk_period
    interval = CAPTURE_WORDS * ratio
    old_set = old_set_cycles(ratio)
    per_job = args.cases // args.jobs
    jobs = [(seed, per_job, not args.release_1_1, interval, old_set) for seed in range(1, args.jobs + 1)]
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
    margins = [p["third_margin"] for p in parts if "third_margin" in p]

    print(f"cases {per_job * args.jobs}, rule {'release 1.1' if args.release_1_1 else 'captures first'}, "
          f"lane {args.lane_period} ns, aclk {args.aclk_period} ns: a capture every {interval:.2f} aclk cycles, "
          f"old-set captures arrive before cycle {old_set} of a re-initialization")
    print(f"named lanes losing 0, 1, 2 captures: {named[0]} {named[1]} {named[2]}, more than 2: {named_over}")
    print(f"unnamed lanes that lost a capture: {unnamed_lost}")
    print(f"longest wait of a capture: {wait} cycles")
    print(f"re-initialization after the arrival of the capture waiting: {after_waiting} cycles, "
          f"of the capture in flight: {after_in_flight} cycles, after the clear of an idle lane: {after_idle} cycles")
    if margins:
        print(f"a named lane's third capture after the one in flight comes {min(margins)} or more cycles "
              f"after the last arrival that the old set can still reach")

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
