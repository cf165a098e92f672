#!/usr/bin/env python3
"""Shift pattern and trace check for the scan chains of a placed netlist."""

import argparse
import json
import random
import re
import sys

CHAIN_LINE = re.compile(r"^scan: chain (\d+) has (\d+) flops$", re.M)

CHAINS_PER_LEVEL = 4
RUN_CYCLES = 64
WALK_SPACING = 4
PATTERN_MARGIN = 512
MIN_WINDOW = 64


def read_chains(log, ports):
    found = {int(port): int(length) for port, length in CHAIN_LINE.findall(open(log).read())}
    return {port: found.get(port) for port in ports}


def expected_chains(args):
    chains = read_chains(args.log, range(CHAINS_PER_LEVEL))
    for index, log in enumerate(args.partition_log or []):
        for chain, length in read_chains(log, range(CHAINS_PER_LEVEL)).items():
            chains[CHAINS_PER_LEVEL * (index + 1) + chain] = length
    return chains


def run_bits():
    # alternating runs of 1, 1, 2, 2, 3, 3 ... cycles, starting with ones
    bits = []
    run = 0
    while len(bits) < RUN_CYCLES:
        bits += [1 - run % 2] * (run // 2 + 1)
        run += 1
    return bits[:RUN_CYCLES]


def chain_pattern(chain, chains, cycles):
    bits = run_bits()
    walk = [0] * (WALK_SPACING * (chains + 1))
    walk[WALK_SPACING * chain + 1] = 1
    bits += walk
    noise = random.Random(1000 + chain)
    bits += [noise.getrandbits(1) for _ in range(cycles - len(bits))]
    return bits


def prepare(args):
    chains = expected_chains(args)
    count = len(chains)
    known = [length for length in chains.values() if length]
    cycles = (max(known) if known else 0) + PATTERN_MARGIN
    patterns = [chain_pattern(chain, count, cycles) for chain in range(count)]
    with open(args.pattern, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(count))) + "\n")
    with open(args.expect, "w") as handle:
        json.dump({"cycles": cycles, "chains": {str(port): length for port, length in chains.items()}}, handle,
                  indent=1)
    with open(args.plusargs, "w") as handle:
        handle.write(f"+pattern={args.pattern}\n+trace={args.trace}\n+cycles={cycles}\n")
    print(f"scan: {count} chains, {cycles} shift cycles")
    return 0


def read_columns(path, count):
    rows = [line.strip() for line in open(path) if line.strip()]
    for row in rows:
        if len(row) != count:
            sys.exit(f"scan: trace row '{row}' is not {count} bits wide")
    return [[row[count - 1 - chain] for row in rows] for chain in range(count)]


def shifted_matches(out, pattern, delay, inverted):
    flip = {"0": "1", "1": "0"}
    for cycle in range(delay, len(out) + 1):
        expected = pattern[cycle - delay]
        if inverted:
            expected = flip[expected]
        if out[cycle - 1] != expected:
            return False
    return True


def measure(out, pattern):
    found = []
    for delay in range(1, len(out) - MIN_WINDOW + 1):
        if any(bit not in "01" for bit in out[delay - 1:]):
            continue
        for inverted in (False, True):
            if shifted_matches(out, pattern, delay, inverted):
                found.append((delay, inverted))
    return found


def check(args):
    expect = json.load(open(args.expect))
    chains = {int(port): length for port, length in expect["chains"].items()}
    count = len(chains)
    pattern = read_columns(args.pattern, count)
    trace = read_columns(args.trace, count)
    if len(trace[0]) != expect["cycles"]:
        print(f"FAIL trace has {len(trace[0])} cycles, {expect['cycles']} expected")
        return 1

    failures = 0
    print(f"{'chain':>5} {'stitched':>8} {'measured':>8} {'inverts':>7}  result")
    for port in sorted(chains):
        length = chains[port]
        out = trace[port]
        found = measure(out, pattern[port])
        measured = ", ".join(str(delay) for delay, _ in found) or "-"
        inverts = ", ".join("yes" if inverted else "no" for _, inverted in found) or "-"
        # every link runs from QN to SI, so a chain of odd length inverts
        problem = None
        if length is None:
            problem = "no length recorded by the stitcher"
        elif length >= len(out):
            problem = "chain longer than the shift"
        elif any(bit not in "01" for bit in out[length - 1:]):
            cycle = next(index for index, bit in enumerate(out[length - 1:], length) if bit not in "01")
            problem = f"unknown scan_out after the flush, first at cycle {cycle}"
        elif not shifted_matches(out, pattern[port], length, length % 2 == 1):
            problem = "pattern not seen after the stitched length"
        elif found != [(length, length % 2 == 1)]:
            problem = "pattern also matches another length"
        if problem:
            failures += 1
        print(f"{port:>5} {length if length else '-':>8} {measured:>8} {inverts:>7}  {problem or 'pass'}")

    if failures:
        print(f"FAIL {failures} of {count} chains")
        return 1
    print(f"PASS {count} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("prepare")
    first.add_argument("--log", required=True, help="placement log of the level")
    first.add_argument("--partition-log", action="append", help="placement log of each hardened lane, in order")
    first.add_argument("--pattern", required=True)
    first.add_argument("--expect", required=True)
    first.add_argument("--trace", required=True)
    first.add_argument("--plusargs", required=True, help="simulator arguments for the bench")
    second = sub.add_parser("check")
    second.add_argument("--pattern", required=True)
    second.add_argument("--expect", required=True)
    second.add_argument("--trace", required=True)
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else check(args)


if __name__ == "__main__":
    sys.exit(main())
