#!/usr/bin/env python3
"""Hold the SLVT share of standard cells to its limit at each level and over the block.

Usage: check_vt_share.py --limit 32 --lane LANE.def --engine ENGINE.def

Fill, decap and tap cells are not counted. The block total counts every lane
instance of the engine with the lane's own cells.
"""

import argparse
import collections
import re
import sys

from defsizes import read_def

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    counts = collections.Counter()
    lanes = 0
    for _, master, *_ in read_def(path)[2]:
        if master == "ibc_lane":
            lanes += 1
            continue
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
    return counts, lanes


def share(counts):
    total = sum(counts.values())
    return 100.0 * counts["SL"] / total if total else 0.0, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=32.0)
    parser.add_argument("--lane", required=True)
    parser.add_argument("--engine", required=True)
    args = parser.parse_args()

    lane, _ = count(args.lane)
    engine, lanes = count(args.engine)
    block = collections.Counter(engine)
    for flavour, number in lane.items():
        block[flavour] += lanes * number

    failures = 0
    for name, counts in (("ibc_lane", lane), ("ibc_engine", engine), (f"block ({lanes} lanes)", block)):
        percent, total = share(counts)
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} slvt/{name}: {percent:.1f}% of {total} cells (RVT {counts['R']}, LVT {counts['L']}, "
              f"SLVT {counts['SL']}), allowed {args.limit:.0f}%")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
