#!/usr/bin/env python3
"""Cycle-exact port traces of every bench run, against those of a released RTL.

Usage:
  cycle_compare.py reference --commit 5c62b0f --work DIR --out tests/cases/cycles/release_1_1.json --cells CELL.v...
  cycle_compare.py check --rtl rtl --work DIR --reference tests/cases/cycles/release_1_1.json --cells CELL.v...

The simulator command comes from CYCLE_SIMULATE, with {files}, {top}, {log}
and {options} in place of its file list, bench top, log and further options.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

SIGNOFF = {"lane": "signoff/ibc_lane.toml", "engine": "signoff/ibc_engine.toml"}
BENCH_TOP = {"lane": "ibc_lane_tb", "engine": "ibc_engine_tb"}
BLOCK_CYCLES = 1024
BLOCK_DIGITS = 16
RUN_TIMEOUT_S = 900


def read_signoff(path):
    config = tomllib.load(open(path, "rb"))
    tables = [config]
    for included in config.get("include", []):
        tables += read_signoff(included)
    return tables


def bench_runs():
    runs = []
    for dut, path in SIGNOFF.items():
        tables = read_signoff(path)
        design_path = next(table["design"] for table in tables if "design" in table)
        design = json.load(open(design_path))
        period = design["clocks"][0]["period_ns"]
        plusargs = list(design["bench"]["plusargs"])
        for table in tables:
            for extra in table.get("extra_bench", []):
                if extra.get("top", BENCH_TOP[dut]) == BENCH_TOP[dut]:
                    plusargs += extra["plusargs"]
        for words in plusargs:
            runs.append({
                "name": f"{dut} {words}",
                "dut": dut,
                "file": dut + "_" + re.sub(r"[^A-Za-z0-9]+", "_", words.replace("+test=", "")).strip("_"),
                "options": f"-DPORT_TRACE_{dut.upper()} {words} +period_ns={period}",
            })
    return runs


def file_lists(rtl, work, cells):
    common = sorted(glob.glob(f"{rtl}/common/*.sv"))
    common = [path for path in common if path.endswith("_pkg.sv")] + \
        [path for path in common if not path.endswith("_pkg.sv")]
    lane = sorted(glob.glob(f"{rtl}/lane/*.sv"))
    engine = sorted(glob.glob(f"{rtl}/engine/*.sv"))
    if not (common and lane and engine):
        sys.exit(f"cycle_compare: no RTL found under {rtl}")
    models = list(cells) + sorted(glob.glob("tb/models/*.sv"))
    sources = {
        "lane": models + common + lane + ["tb/lane/ibc_lane_tb.sv"],
        "engine": models + common + lane + engine + ["tb/engine/ibc_engine_tb.sv"],
    }
    lists = {}
    for dut, files in sources.items():
        lists[dut] = os.path.join(work, f"{dut}.f")
        with open(lists[dut], "w") as handle:
            handle.write("\n".join(files + ["scripts/port_trace.sv"]) + "\n")
    return lists


def digest(path):
    whole = hashlib.sha256()
    blocks = []
    cycles = 0
    block = hashlib.sha256()
    with open(path, "rb") as trace:
        for line in trace:
            whole.update(line)
            block.update(line)
            cycles += 1
            if cycles % BLOCK_CYCLES == 0:
                blocks.append(block.hexdigest()[:BLOCK_DIGITS])
                block = hashlib.sha256()
    if cycles % BLOCK_CYCLES:
        blocks.append(block.hexdigest()[:BLOCK_DIGITS])
    return {"cycles": cycles, "sha256": whole.hexdigest(), "blocks": blocks}


def simulate(run, lists, work, template):
    log = os.path.join(work, "logs", run["file"] + ".log")
    trace = os.path.join(work, "traces", run["file"] + ".trace")
    if os.path.exists(trace):
        os.remove(trace)
    command = template.replace("{files}", lists[run["dut"]]).replace("{top}", BENCH_TOP[run["dut"]]) \
        .replace("{log}", log).replace("{options}", f"{run['options']} +port_trace={trace}")
    try:
        status = subprocess.run(["bash", "-c", command], stdout=subprocess.DEVNULL, timeout=RUN_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        return {"error": f"no end after {RUN_TIMEOUT_S} s ({log})"}
    text = open(log, errors="replace").read() if os.path.exists(log) else ""
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
    if status != 0 or not passed:
        return {"error": f"the bench did not end with BENCH PASS (exit {status}, {log})"}
    if not os.path.exists(trace):
        return {"error": f"no trace written ({log})"}
    result = digest(trace)
    if result["cycles"] == 0:
        return {"error": f"empty trace ({trace})"}
    return result


def run_all(runs, rtl, work, cells, jobs):
    template = os.environ.get("CYCLE_SIMULATE")
    if not template:
        sys.exit("cycle_compare: CYCLE_SIMULATE is not set")
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    os.makedirs(os.path.join(work, "traces"), exist_ok=True)
    lists = file_lists(rtl, work, cells)

    # the engine runs are the longest, so they start first
    order = sorted(runs, key=lambda run: run["dut"] != "engine")
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {run["name"]: pool.submit(simulate, run, lists, work, template) for run in order}
        return {name: future.result() for name, future in futures.items()}


def first_difference(reference, current):
    for index, (old, new) in enumerate(zip(reference["blocks"], current["blocks"])):
        if old != new:
            return index
    return min(len(reference["blocks"]), len(current["blocks"]))


def trace_line(path, cycle):
    with open(path, errors="replace") as trace:
        for number, line in enumerate(trace):
            if number == cycle:
                return line.rstrip("\n")
    return "(none)"


def first_cycle(reference_trace, current_trace, block):
    # with a local trace of the reference the differing cycle itself is found
    start = block * BLOCK_CYCLES
    with open(reference_trace, "rb") as old, open(current_trace, "rb") as new:
        for number, (old_line, new_line) in enumerate(zip(old, new)):
            if number >= start and old_line != new_line:
                return number
    return None


def reference(args):
    commit = subprocess.run(["git", "rev-parse", "--verify", f"{args.commit}^{{commit}}"],
                            capture_output=True, text=True, check=True).stdout.strip()
    source = os.path.join(args.work, "source")
    subprocess.run(["rm", "-rf", source], check=True)
    os.makedirs(source)
    subprocess.run(f"git archive {commit} rtl | tar -x -C {source}", shell=True, check=True)

    runs = bench_runs()
    results = run_all(runs, os.path.join(source, "rtl"), args.work, args.cells, args.jobs)
    failed = [name for name, result in results.items() if "error" in result]
    for name in failed:
        print(f"FAIL {name}: {results[name]['error']}")
    if failed:
        return 1

    record = {
        "generator": "scripts/cycle_compare.py reference",
        "commit": commit,
        "block_cycles": BLOCK_CYCLES,
        "runs": {run["name"]: results[run["name"]] for run in runs},
    }
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(record, handle, indent=1)
        handle.write("\n")
    total = sum(result["cycles"] for result in results.values())
    print(f"cycle_compare: {args.out} holds {len(runs)} runs, {total} cycles, of commit {commit[:7]}")
    return 0


def check(args):
    record = json.load(open(args.reference))
    if record.get("block_cycles") != BLOCK_CYCLES:
        sys.exit(f"cycle_compare: {args.reference} has blocks of {record.get('block_cycles')} cycles, not {BLOCK_CYCLES}")
    expected = record["runs"]
    runs = [run for run in bench_runs() if not args.dut or run["dut"] == args.dut]
    if args.dut:
        expected = {name: value for name, value in expected.items() if name.split()[0] == args.dut}
    results = run_all(runs, args.rtl, args.work, args.cells, args.jobs)

    failures = 0
    for run in runs:
        name = run["name"]
        result = results[name]
        if "error" in result:
            print(f"FAIL {name}: {result['error']}")
        elif name not in expected:
            print(f"FAIL {name}: not in {args.reference}")
        elif result["sha256"] == expected[name]["sha256"] and result["cycles"] == expected[name]["cycles"]:
            print(f"PASS {name}: {result['cycles']} cycles")
            continue
        else:
            block = first_difference(expected[name], result)
            detail = f"{result['cycles']} cycles against {expected[name]['cycles']}, " \
                f"first differing block {block} (cycles {block * BLOCK_CYCLES} to {(block + 1) * BLOCK_CYCLES - 1}), the bench passed"
            print(f"FAIL {name}: {detail}")
            old_trace = os.path.join(args.reference_traces, run["file"] + ".trace") if args.reference_traces else ""
            new_trace = os.path.join(args.work, "traces", run["file"] + ".trace")
            if old_trace and os.path.exists(old_trace):
                cycle = first_cycle(old_trace, new_trace, block)
                if cycle is not None:
                    print(f"  cycle {cycle} reference: {trace_line(old_trace, cycle)}")
                    print(f"  cycle {cycle} current:   {trace_line(new_trace, cycle)}")
        failures += 1
    missing = sorted(set(expected) - {run["name"] for run in runs})
    for name in missing:
        print(f"FAIL {name}: in {args.reference} but not among the bench runs")
        failures += 1

    total = len(runs) + len(missing)
    print(f"cycle_compare: {total - failures} of {total} runs equal to commit {record['commit'][:7]}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    make = commands.add_parser("reference")
    make.add_argument("--commit", required=True)
    make.add_argument("--out", required=True)

    compare = commands.add_parser("check")
    compare.add_argument("--rtl", required=True)
    compare.add_argument("--reference", required=True)
    compare.add_argument("--reference-traces")
    compare.add_argument("--dut", choices=sorted(SIGNOFF))

    for command in (make, compare):
        command.add_argument("--work", required=True)
        command.add_argument("--cells", nargs="+", required=True)
        command.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    return reference(args) if args.command == "reference" else check(args)


if __name__ == "__main__":
    sys.exit(main())
