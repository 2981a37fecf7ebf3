#!/usr/bin/env python3
"""Compares hold slacks of the top's partition-fed endpoints on views with flat timing.

Usage: partition_hold_spread.py FLAT.tsv VIEW.tsv [VIEW.tsv ...]

Each table is written by partition_hold_spread.tcl (endpoint, startpoint,
slack in ps). For each view table, prints how far flat timing reads above the
view (flat minus view) over the endpoints that both list, by source
partition, and how many endpoints the view reads at 10 ps or more where flat
timing reads under 10 ps. An empty or unreadable table stops the script.
"""
import statistics
import sys


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"partition_hold_spread.py: {path}:{number}: not three fields")
            table[fields[0]] = (fields[1], float(fields[2]))
    if not table:
        sys.exit(f"partition_hold_spread.py: {path} is empty")
    return table


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    flat = load(sys.argv[1])
    for path in sys.argv[2:]:
        view = load(path)
        common = [end for end in flat if end in view]
        if not common:
            sys.exit(f"partition_hold_spread.py: {path} shares no endpoint with {sys.argv[1]}")
        print(f"{path}: {len(common)} endpoints in both ({len(flat)} flat, {len(view)} view)")
        for source in ("u_bank", "u_merge", ""):
            ends = [end for end in common if flat[end][0].startswith(source)]
            if not ends:
                continue
            diffs = sorted(flat[end][1] - view[end][1] for end in ends)
            print(f"  from {source or 'any partition'}: {len(ends)} endpoints, flat minus view "
                  f"min {diffs[0]:+.1f} median {statistics.median(diffs):+.1f} max {diffs[-1]:+.1f} ps")
        hidden = [end for end in common if view[end][1] >= 10 and flat[end][1] < 10]
        print(f"  view >= 10 ps but flat < 10 ps: {len(hidden)}; view < 10 ps: "
              f"{sum(view[end][1] < 10 for end in common)}; flat < 10 ps: {sum(flat[end][1] < 10 for end in common)}; "
              f"view < 0: {sum(view[end][1] < 0 for end in common)}; flat < 0: {sum(flat[end][1] < 0 for end in common)}")


if __name__ == "__main__":
    main()
