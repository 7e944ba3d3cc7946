#!/usr/bin/env python3
"""Link rate over a grid of fenced traffic, checked against the scope of the full rate.

Each case runs the testbench's rate_probe test once a seed in three start states: from a core
reset, and after 7 us of one-beat and of eight-beat messages to the same destinations with the
same fences. Cases inside the scope of the interface (Batches) must reach 99.9%.
"""

import argparse
import concurrent.futures
import csv
import math
import re
import subprocess
import sys

FLOOR = 99.9
STARTS = {"reset": [], "after1": ["+plmin=1", "+plmax=1", "+pre_ns=7000"],
          "after8": ["+plmin=8", "+plmax=8", "+pre_ns=7000"]}


# CASE SETS

def add(cases, dests, lmin, lmax, every):
    key = (dests, lmin, lmax, every)
    if key not in cases:
        cases.append(key)


def set_one():
    cases = []
    for length in range(1, 9):
        for beats in list(range(8, 44, 8)) + list(range(44, 202, 2)):
            add(cases, 1, length, length, math.ceil(beats / length))
        add(cases, 1, length, length, 0)
    for lmin, lmax in [(1, 2), (1, 3), (1, 4), (1, 8), (2, 8)]:
        for every in [1, 2, 4, 5, 6, 7, 8, 11, 12, 14, 16, 21, 24, 28, 32, 48, 56, 64]:
            add(cases, 1, lmin, lmax, every)
        add(cases, 1, lmin, lmax, 0)
    return cases


def set_few():
    cases = []
    for dests in [2, 3, 4, 5, 8, 12, 16]:
        for lmin, lmax in [(1, 1), (2, 2), (3, 3), (4, 4), (8, 8), (1, 2), (1, 8)]:
            mean = (lmin + lmax) / 2
            for beats in [2, 4, 6, 8, 10, 12, 14, 16, 20, 24, 32, 40, 64, 128, 256]:
                add(cases, dests, lmin, lmax, max(1, math.ceil(beats / mean)))
            add(cases, dests, lmin, lmax, 0)
        for every in range(1, 8):
            add(cases, dests, 1, 1, every)
    return cases


def set_many():
    cases = []
    for dests in [17, 24, 32]:
        for lmin, lmax in [(1, 1), (2, 2), (3, 3), (4, 4), (1, 4), (2, 4), (1, 8)]:
            for every in [0, 4, 8, 32, 64, 96, 128, 256, 512, 1024]:
                add(cases, dests, lmin, lmax, every)
        for every in range(1, 4):
            add(cases, dests, 1, 1, every)
    return cases


def set_edges():
    cases = []
    for length in range(1, 9):
        for beats in [64, 72, 96]:
            add(cases, 1, length, length, math.ceil(beats / length))
    add(cases, 1, 1, 8, 64)
    add(cases, 1, 1, 2, 64)
    for dests in [2, 3, 4, 8, 16]:
        for lmin, lmax, every in [(1, 1, 8), (2, 2, 4), (8, 8, 1), (1, 8, 8), (1, 2, 8), (4, 4, 2)]:
            add(cases, dests, lmin, lmax, every)
    for dests in [17, 24, 32]:
        for every in [64, 128, 256]:
            for lmin, lmax in [(1, 4), (3, 3), (2, 4)]:
                add(cases, dests, lmin, lmax, every)
        for lmin, lmax, every in [(4, 4, 64), (4, 4, 256), (1, 8, 64)]:
            add(cases, dests, lmin, lmax, every)
    for every in [1, 2, 4, 6, 8]:
        add(cases, 1, 1, 8, every)
    for lmin, lmax, every in [(1, 2, 8), (1, 3, 6), (1, 2, 12), (1, 1, 8), (1, 1, 1), (1, 1, 32),
                              (5, 5, 10), (2, 2, 20), (4, 4, 10), (2, 2, 12), (4, 4, 6), (8, 8, 3)]:
        add(cases, 1, lmin, lmax, every)
    for every in range(1, 7):
        add(cases, 2, 1, 1, every)
    for dests in [16, 32]:
        for every in [1, 2, 3]:
            add(cases, dests, 1, 1, every)
    for dests in [24, 32]:
        for every in [96, 128, 256]:
            add(cases, dests, 1, 1, every)
            add(cases, dests, 2, 2, every)
    return cases


def set_outside():
    cases = []
    for lmin, lmax, every in [(1, 1, 1), (1, 1, 8), (1, 1, 32), (1, 2, 8), (1, 3, 6), (1, 8, 1),
                              (1, 8, 2), (1, 8, 4), (1, 8, 6), (1, 8, 8), (2, 2, 12), (4, 4, 6),
                              (8, 8, 3), (2, 2, 20), (4, 4, 10), (5, 5, 10)]:
        add(cases, 1, lmin, lmax, every)
    for every in range(1, 7):
        add(cases, 2, 1, 1, every)
    for dests in [16, 32]:
        for every in [1, 2, 3]:
            add(cases, dests, 1, 1, every)
    for dests in [17, 24, 32]:
        for every in [64, 96, 128, 256]:
            add(cases, dests, 1, 1, every)
            add(cases, dests, 2, 2, every)
    return cases


SETS = {"one": set_one, "few": set_few, "many": set_many, "edges": set_edges,
        "outside": set_outside}


# SCOPE

def in_scope(dests, lmin, lmax, every, buffers):
    """The interface's scope of the full rate at FILL 16, by the fewest beats an epoch holds."""
    if dests > buffers // 2:
        return False
    if every == 0:
        return True
    epoch = every * lmin
    if dests == 1:
        return epoch >= 64
    if dests <= 16:
        return epoch >= 8
    return epoch >= 8 and (lmin + lmax) / 2 >= 3


# RUNS

def run(sim, case, start, seed):
    dests, lmin, lmax, every = case
    command = [sim, "+test=rate_probe", "+period_ns=0.798", f"+seed={seed}", f"+dests={dests}",
               f"+lmin={lmin}", f"+lmax={lmax}", f"+k={every}"] + STARTS[start]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        text = result.stdout
    except subprocess.TimeoutExpired:
        return None, None, "time-out"
    except OSError as error:
        return None, None, str(error)
    rate = re.search(r"^FIGURE probe ([0-9.]+)$", text, re.M)
    batch = re.search(r"^FIGURE probe_messages_per_batch ([0-9.]+)$", text, re.M)
    if not rate or not batch:
        return None, None, "no figure"
    return float(rate.group(1)), float(batch.group(1)), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True)
    parser.add_argument("--buffers", type=int, required=True)
    parser.add_argument("--sets", default="one,few,many")
    parser.add_argument("--seeds", default="1,2")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--out", required=True)
    parser.add_argument("--inside", action="store_true", help="only the cases inside the scope")
    args = parser.parse_args()

    cases = []
    for name in args.sets.split(","):
        for case in SETS[name]():
            if case not in cases and (not args.inside or in_scope(*case, args.buffers)):
                cases.append(case)
    seeds = [int(seed) for seed in args.seeds.split(",")]
    jobs = [(case, start, seed) for case in cases for start in STARTS for seed in seeds]

    rows = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run, args.sim, *job): job for job in jobs}
        for future in concurrent.futures.as_completed(futures):
            case, start, seed = futures[future]
            rate, batch, error = future.result()
            rows.append((*case, start, seed, rate, batch, error))
    rows.sort(key=lambda row: (row[0], row[1], row[2], row[3], row[4], row[5]))

    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["dests", "len_min", "len_max", "fence_every", "start", "seed",
                         "rate_pct", "messages_per_batch", "error"])
        writer.writerows(rows)

    failed = 0
    lowest = {}
    for dests, lmin, lmax, every, start, seed, rate, batch, error in rows:
        key = (dests, lmin, lmax, every)
        if error:
            print(f"ERROR {dests} destinations, {lmin} to {lmax} beats, fence every {every}, "
                  f"{start}, seed {seed}: {error}")
            failed += 1
            continue
        if key not in lowest or rate < lowest[key][0]:
            lowest[key] = (rate, start, seed)
    scope_cases = 0
    for key, (rate, start, seed) in sorted(lowest.items()):
        scope = in_scope(*key, args.buffers)
        scope_cases += scope
        if scope and rate < FLOOR:
            failed += 1
            print(f"SCOPE MISS {key[0]} destinations, {key[1]} to {key[2]} beats, fence every "
                  f"{key[3]}: {rate:.3f}% ({start}, seed {seed})")
    outside = sorted((rate, key) for key, (rate, _, _) in lowest.items()
                     if not in_scope(*key, args.buffers))
    print(f"{len(rows)} runs, {len(lowest)} cases, {scope_cases} inside the scope")
    if outside:
        print(f"lowest outside the scope: {outside[0][0]:.3f}% at {outside[0][1]}")
    if failed:
        print(f"FAIL {failed} runs or cases")
        return 1
    print(f"PASS every case inside the scope at {FLOOR}% or more")
    return 0


if __name__ == "__main__":
    sys.exit(main())
