#!/usr/bin/env python3
"""Clock arrivals of two reads of the top, leaf by leaf: how far each leaf's registers moved from A to B.

    clock_leaf_delta.py A/clock_SS.log B/clock_SS.log [--rows N]

A and B are logs of scripts/check_clock_tree.py (build/clock_report/clock_SS.log and the like), for
example the clock stage's database on the placement estimate (make check-clock-tree-cts) and the routed
database on sign-off's parasitics. Each 'clock sink register clk PIN ARRIVAL ... LEAFNET LEAF' line gives a
register's arrival and its leaf buffer. The script prints, for the registers found in both, the mean move
of each leaf (B less A, ps) with the latest and earliest leaves first, and the spread of the moves. It is a
report, not a check: it stops on a log without sink lines or with no register in common.
"""

import argparse
import statistics
import sys
from collections import defaultdict


def read(path):
    arrivals = {}
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"clock_leaf_delta: cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("clock sink register clk "):
                continue
            fields = line.split()
            if len(fields) < 9:
                sys.exit(f"clock_leaf_delta: {path}:{number}: short sink line")
            try:
                arrivals[fields[4]] = (float(fields[5]), fields[8])
            except ValueError:
                sys.exit(f"clock_leaf_delta: {path}:{number}: no arrival in {fields[5]!r}")
    if not arrivals:
        sys.exit(f"clock_leaf_delta: no 'clock sink register clk' lines in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="check_clock_tree.py log read first (A)")
    parser.add_argument("second", help="check_clock_tree.py log read second (B)")
    parser.add_argument("--rows", type=int, default=10)
    args = parser.parse_args()
    first = read(args.first)
    second = read(args.second)
    moves = defaultdict(list)
    for pin, (time, leaf) in second.items():
        if pin in first:
            moves[leaf].append(time - first[pin][0])
    if not moves:
        sys.exit("clock_leaf_delta: no register in both logs")
    rows = sorted(((statistics.mean(values), len(values), leaf) for leaf, values in moves.items()), reverse=True)
    every = [value for values in moves.values() for value in values]
    print(f"{len(every)} registers on {len(rows)} leaves in both logs")
    print(f"leaf moves from {rows[-1][0]:+.1f} to {rows[0][0]:+.1f} ps, registers' mean {statistics.mean(every):+.1f} ps")
    print("   move  regs  leaf (latest)")
    for mean, count, leaf in rows[:args.rows]:
        print(f"{mean:+7.1f} {count:5d}  {leaf}")
    print("   move  regs  leaf (earliest)")
    for mean, count, leaf in rows[-args.rows:]:
        print(f"{mean:+7.1f} {count:5d}  {leaf}")


if __name__ == "__main__":
    main()
