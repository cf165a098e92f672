#!/usr/bin/env python3
"""Hold the floorplans to the starting utilization and the lane channels to their width.

Usage: check_utilization.py --lane LANE.def --engine ENGINE.def --lef FILE... [--target 54 --tolerance 1 --channel 12]

The lane counts its cells and banks over its whole area. The top counts its
own cells and memories over the die less the lane footprints. Tap cells are
not counted. Channels are the gaps between the lane columns and rows.
"""

import argparse
import re
import sys

from defsizes import read_def, read_lef_masters

TAP = re.compile(r"^TAPCELL")


def utilization(path, masters, blocks):
    _, die, components = read_def(path)
    area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for _, master, *_ in components:
        if TAP.match(master):
            continue
        width, height, _ = masters[master]
        if master in blocks:
            area -= width * height
        else:
            used += width * height
    return 100.0 * used / area, used, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane", required=True)
    parser.add_argument("--engine", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--target", type=float, default=54.0)
    parser.add_argument("--tolerance", type=float, default=1.5)
    parser.add_argument("--channel", type=float, default=12.0)
    args = parser.parse_args()
    masters = read_lef_masters(args.lef)

    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        failures += not ok
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")

    for name, path, blocks in (("ibc_lane", args.lane, set()), ("ibc_engine", args.engine, {"ibc_lane"})):
        percent, used, area = utilization(path, masters, blocks)
        verdict(f"utilization/{name}", abs(percent - args.target) <= args.tolerance,
                f"{percent:.1f}% ({used:.0f} of {area:.0f} um2), wanted {args.target:.0f} +- {args.tolerance:.1f}%")

    # lane channels
    _, _, components = read_def(args.engine)
    lanes = {}
    for instance, master, x, y, _ in components:
        if master == "ibc_lane":
            width, height, _ = masters[master]
            lanes[instance] = (x, y, x + width, y + height)
    if len(lanes) != 4:
        verdict("channels", False, f"{len(lanes)} lanes found, 4 expected")
        return 1
    boxes = sorted(lanes.values())
    west = [box for box in boxes if box[0] == boxes[0][0]]
    east = [box for box in boxes if box[0] != boxes[0][0]]
    column_gap = min(box[0] for box in east) - max(box[2] for box in west)
    rows = sorted(boxes, key=lambda box: box[1])
    row_gap = min(box[1] for box in rows[2:]) - max(box[3] for box in rows[:2])
    for name, gap in (("channels/north-south", column_gap), ("channels/east-west", row_gap)):
        verdict(name, 0 < gap <= args.channel, f"{gap:.3f} um between lanes, allowed {args.channel:.0f} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
