#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two scan flops swapped."""

import argparse
import re
import sys

SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--first", type=int, default=100, help="index of the first flop, in file order")
    parser.add_argument("--second", type=int, default=2000, help="index of the second flop, in file order")
    args = parser.parse_args()

    text = open(args.netlist).read()
    pins = list(SCAN_INPUT.finditer(text))
    if len(pins) <= max(args.first, args.second):
        sys.exit(f"scan: only {len(pins)} scan inputs in {args.netlist}")
    first, second = pins[args.first], pins[args.second]
    if first.group(1) == second.group(1):
        sys.exit("scan: both flops share one scan input net")

    broken = (text[:first.start()] + f".SI({second.group(1)})" + text[first.end():second.start()]
              + f".SI({first.group(1)})" + text[second.end():])
    open(args.output, "w").write(broken)
    print(f"scan: {args.output} has the scan inputs {first.group(1)} and {second.group(1)} swapped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
