#!/usr/bin/env python3
"""Stall rates of the flow table for random keys, by Monte Carlo. Prints the figures that the specification quotes."""
import argparse
import random

ROWS = 64


def insert_fixed(rows_a, rows_b, fill, organization, rng, flows):
    """Insert `flows` random keys that stay active. Returns True when one of them finds its set full."""
    for _ in range(flows):
        row_a = rng.randrange(ROWS)
        row_b = rng.randrange(ROWS)
        if organization == "single":
            if fill[row_a] == 4:
                return True
            fill[row_a] += 1
            continue
        count_a = rows_a[row_a]
        count_b = rows_b[row_b]
        if count_a == 2 and count_b == 2:
            return True
        take_a = count_a < 2 if organization == "a_first" else count_a <= count_b
        if take_a:
            rows_a[row_a] += 1
        else:
            rows_b[row_b] += 1
    return False


def fixed_rate(organization, flows, trials, seed):
    rng = random.Random(seed)
    stalls = 0
    for _ in range(trials):
        stalls += insert_fixed([0] * ROWS, [0] * ROWS, [0] * ROWS, organization, rng, flows)
    return stalls / trials


def turnover_rate(organization, hold_cycles, headers, seed):
    """Every header starts a new flow that is retired hold_cycles after its commit. Headers arrive every two
    cycles; a header whose four candidate ways are all held waits for the first of them to retire, and
    every younger header waits behind it. Returns cycles per header and the share of headers that waited."""
    rng = random.Random(seed)
    ways_a = [[0, 0] for _ in range(ROWS)]           # retirement cycle of each way, 0 when free
    ways_b = [[0, 0] for _ in range(ROWS)]
    time = 0
    waited = 0
    for _ in range(headers):
        row_a = rng.randrange(ROWS)
        row_b = rng.randrange(ROWS)
        if organization == "single":
            candidates = [(ways_a[row_a], 0), (ways_a[row_a], 1), (ways_b[row_a], 0), (ways_b[row_a], 1)]
        else:
            candidates = [(ways_a[row_a], 0), (ways_a[row_a], 1), (ways_b[row_b], 0), (ways_b[row_b], 1)]
        earliest = min(row[way] for row, way in candidates)
        if earliest > time:
            waited += 1
            time = earliest
        live_a = sum(row[way] > time for row, way in candidates[:2])
        live_b = sum(row[way] > time for row, way in candidates[2:])
        if organization == "a_first":
            order = candidates
        elif live_a <= live_b:
            order = candidates
        else:
            order = candidates[2:] + candidates[:2]
        for row, way in order:
            if row[way] <= time:
                row[way] = time + hold_cycles
                break
        time += 2
    return time / headers, waited / headers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", type=int, default=200000)
    parser.add_argument("--headers", type=int, default=1000000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    names = {"skewed": "skewed, emptier row", "a_first": "skewed, SRAM A first", "single": "one index, four ways"}
    print(f"# fixed flows: share of {args.trials} groups of random flows in which an insertion finds its set full")
    for organization, label in names.items():
        for flows in (64, 96, 128):
            rate = fixed_rate(organization, flows, args.trials, args.seed)
            print(f"FIXED {organization:8s} flows={flows:3d} stall_share={rate:.5f}  # {label}")
    print(f"# turnover: every header a new flow held for the given cycles, {args.headers} headers")
    for organization, label in names.items():
        for hold in (128, 160):
            cycles, waited = turnover_rate(organization, hold, args.headers, args.seed)
            print(f"TURNOVER {organization:8s} hold={hold:3d} active={hold // 2:3d} cycles_per_header={cycles:.3f} "
                  f"waits_per_header={waited:.5f}  # {label}")


if __name__ == "__main__":
    main()
