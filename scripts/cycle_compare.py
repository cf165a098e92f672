#!/usr/bin/env python3
"""Cycle-exact port traces of every bench run, against those of a released RTL.

Usage:
  cycle_compare.py reference --commit e421dcf --work DIR --out tests/cases/cycles/stepping_3.json --cells CELL.v...
  cycle_compare.py check --rtl rtl --work DIR --reference tests/cases/cycles/stepping_3.json --cells CELL.v...
  cycle_compare.py stepping2 --rtl build/eco1/src/rtl --work DIR --reference tests/cases/cycles/release_1_1.json \
      --reference-traces DIR --cells CELL.v...

The simulator command comes from CYCLE_SIMULATE, with {files}, {top}, {log}
and {options} in place of its file list, bench top, log and further options.
"""

import argparse
import concurrent.futures
import glob
import hashlib
import itertools
import json
import os
import re
import subprocess
import sys
import time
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


def bench_verdict(text, bench_errors):
    if re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M):
        return None
    if bench_errors is None or not re.search(r"^BENCH FAIL$", text, re.M):
        return "the bench did not end with BENCH PASS"
    messages = re.findall(r"^ERROR cycle \d+: (.*)$", text, re.M)
    count = re.search(r"^(\d+) errors$", text, re.M)
    for message in messages:
        if not any(re.fullmatch(pattern, message) for pattern in bench_errors):
            return f"the bench failed on {message!r}"
    if not count or int(count.group(1)) != len(messages):
        return "the bench failed on more errors than it shows"
    return None


def simulate(run, lists, work, template, bench_errors=None):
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
    verdict = bench_verdict(text, bench_errors)
    if status != 0 or verdict:
        return {"error": f"{verdict or 'the bench did not end with BENCH PASS'} (exit {status}, {log})"}
    if not os.path.exists(trace):
        return {"error": f"no trace written ({log})"}
    result = digest(trace)
    if result["cycles"] == 0:
        return {"error": f"empty trace ({trace})"}
    return result


def run_all(runs, rtl, work, cells, jobs, bench_errors=None, after=None):
    template = os.environ.get("CYCLE_SIMULATE")
    if not template:
        sys.exit("cycle_compare: CYCLE_SIMULATE is not set")
    os.makedirs(os.path.join(work, "logs"), exist_ok=True)
    os.makedirs(os.path.join(work, "traces"), exist_ok=True)
    lists = file_lists(rtl, work, cells)

    # a trace is compared even when its bench failed, to name the port that differs
    def task(run):
        result = simulate(run, lists, work, template, bench_errors)
        trace = os.path.join(work, "traces", run["file"] + ".trace")
        if after and os.path.exists(trace):
            result.update(after(run, trace))
        return result

    # the engine runs are the longest, so they start first
    order = sorted(runs, key=lambda run: run["dut"] != "engine")
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = {run["name"]: pool.submit(task, run) for run in order}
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


# stepping 2 against the release

# The release bench expects the ID of stepping 1 and bits [31:2] of STATUS at 0,
# so on stepping 2 it reports these and nothing else. fail() only counts, so the
# run and its trace go on to the end of the bench.
STEPPING2_BENCH_ERRORS = [
    r"register 00[0-3] reads 1bc50002, expected 1bc50001",
    r"STATUS reads 0000000[4-7], bits \[31:2\] not zero",
    r"STATUS reads 0000000[4-7] at the end of the case, expected 2 \(idle\)",
    r"STATUS reads 0000000[4-7] in the first cycle after the surplus LCU, expected 0 \(busy\)",
]
REGISTER_ID = 0x000 >> 2
REGISTER_PICTURE_SIZE = 0x008 >> 2
REGISTER_STATUS = 0x014 >> 2
IDENTITY = {"release": 0x1BC50001, "stepping2": 0x1BC50002}
STATUS_SURPLUS = 0x4
PICTURE_SIZE_RESET = (3840, 2160)
LCU_BEATS = 1024
PORT_TRACE = "scripts/port_trace.sv"


def trace_ports(dut):
    text = open(PORT_TRACE).read()
    module = text[text.index(f"module ibc_{dut}_port_trace"):]
    module = module[:module.index("endmodule")]
    arguments = re.search(r'\$fstrobe\(file,\s*"[^"]*",(.*?)\);', module, re.S).group(1)
    return [name.strip() for name in arguments.split(",")]


def compared_row(row):
    # five row bits and a sixth that the wrap sets
    return row if row <= 63 else 32 + row % 32


def engine_events(path, ports):
    column = {name: index for index, name in enumerate(ports)}

    def high(fields, name):
        return fields[column[name]] == "1"

    def value(fields, name):
        return int(fields[column[name]], 16)

    events = {"reads": [], "clears": set(), "resets": bytearray(), "loads": {}, "windows": [], "cycles": 0}
    width, height = PICTURE_SIZE_RESET
    picture = None
    expect_header = True
    beats = 0
    loading = None
    waiting = None
    core_low = [True, True]
    previous = None

    for cycle, line in enumerate(open(path)):
        fields = line.split()
        if len(fields) != len(ports):
            sys.exit(f"cycle_compare: {path} has {len(fields)} fields at cycle {cycle}, not {len(ports)}")

        # the units take the core reset one register after its synchronizer
        core_low = core_low[-2:] + [not high(fields, "core_rst_n")]
        events["resets"].append(any(core_low))
        if cycle > 0 and events["resets"][cycle - 1]:
            expect_header, beats, loading, waiting = True, 0, None, None
            picture = None

        # header and block beats of the current-pixel stream
        if previous and high(fields, "cur_valid") and high(previous, "cur_ready") and not core_low[-1]:
            if expect_header:
                digit = fields[column["cur_data"]][0]
                if digit not in "0123456789abcdef":
                    picture = None
                elif int(digit, 16) & 0x4:
                    picture = [width, height, 0]
                elif picture:
                    picture[2] += 1
                surplus = None
                if picture:
                    columns = max((picture[0] + 127) // 128, 1)
                    surplus = 128 * compared_row(picture[2] // columns) >= picture[1]
                loading = {"surplus": surplus, "half": None}
                expect_header = False
                beats = 0
            else:
                beats += 1
                if beats == LCU_BEATS // 2:
                    loading["half"] = cycle
                if beats == LCU_BEATS:
                    waiting = dict(loading, last=cycle)
                    loading = None
                    expect_header = True

        # A load ends the header slot, so cur_ready rises in the cycle after it.
        # A load made while the last half of the LCU was still arriving is seen
        # only as a window from the first half in to the last beat.
        if waiting and high(fields, "cur_ready"):
            if waiting["surplus"] is not False:
                if cycle > waiting["last"]:
                    events["loads"][cycle] = waiting["surplus"]
                else:
                    events["windows"].append((waiting["half"] + 2, cycle, waiting["surplus"] is True))
            waiting = None

        # register file on the edges of the AXI clock, after the core has sampled it
        if high(fields, "clk_phase") or high(fields, "test_mode"):
            if not high(fields, "axi_rst_n"):
                width, height = PICTURE_SIZE_RESET
            elif previous:
                if high(fields, "axi_awvalid") and high(fields, "axi_wvalid") and high(previous, "axi_awready"):
                    register = value(fields, "axi_awaddr") >> 2
                    data = value(fields, "axi_wdata")
                    strobes = value(fields, "axi_wstrb")
                    if register == REGISTER_PICTURE_SIZE:
                        size = (height << 16) | width
                        for byte in range(4):
                            if strobes >> byte & 1:
                                size = (size & ~(0xFF << 8 * byte)) | (data & 0xFF << 8 * byte)
                        width, height = size & 0x3FFF, size >> 16 & 0x3FFF
                    if register == REGISTER_STATUS and strobes & 1 and data & STATUS_SURPLUS:
                        events["clears"].update({cycle, cycle + 1})
                if high(fields, "axi_arvalid") and high(previous, "axi_arready"):
                    events["reads"].append((cycle, value(fields, "axi_araddr") >> 2))
        previous = fields
        events["cycles"] = cycle + 1

    # an LCU still waiting for its load at the end may never have been loaded
    if waiting and waiting["surplus"] is not False and waiting["half"] is not None:
        events["windows"].append((waiting["half"] + 2, events["cycles"], False))
    if loading and loading["surplus"] is not False and loading["half"] is not None:
        events["windows"].append((loading["half"] + 2, events["cycles"], False))
    return events


def surplus_flag(events):
    # A state is the flag, the held set, the set pulse, and whether the load of
    # an open window is still to come. A load that may fall on this cycle or a
    # later one branches the states.
    needed = {cycle - 1 for cycle, _ in events["reads"]}
    starts = {first: {"last": last, "forced": forced} for first, last, forced in events["windows"]}
    window = None
    states = {(0, 0, 0, False)}
    flags = {}
    for cycle in range(events["cycles"]):
        if cycle in needed:
            flags[cycle] = {state[0] for state in states}
        step = cycle + 1
        if step in starts:
            window = starts[step]
            states = {(flag, held, load, True) for flag, held, load, _ in states}
        clear = int(cycle in events["clears"])
        following = set()
        for flag, held, load, pending in states:
            if events["resets"][cycle]:
                following.add((0, 0, 0, False))
                continue
            flag = load | (flag & (1 - (clear & (1 - held))))
            held = load
            if step in events["loads"]:
                options = [(1, False)] if events["loads"][step] else [(0, False), (1, False)]
            elif window and pending:
                options = [(1, False)]
                if step < window["last"] or not window["forced"]:
                    options.append((0, True))
            else:
                options = [(0, False)]
            for load, pending in options:
                following.add((flag, held, load, pending))
        states = following
        if window and step >= window["last"]:
            window = None
    return {cycle: flags.get(cycle - 1, {0}) for cycle, _ in events["reads"]}


def rdata_allowed(register, flags, old, new):
    try:
        old_value, new_value = int(old, 16), int(new, 16)
    except ValueError:
        return new == old
    if register == REGISTER_ID:
        expected = IDENTITY["stepping2"] if old_value == IDENTITY["release"] else old_value
        return new_value == expected
    if register == REGISTER_STATUS:
        if old_value & STATUS_SURPLUS:
            return False
        return new_value & ~STATUS_SURPLUS == old_value and bool(new_value & STATUS_SURPLUS) in flags
    return new == old


def compare_stepping2(run, reference_trace, current_trace):
    ports = trace_ports(run["dut"])
    reads = {}
    if run["dut"] == "engine":
        events = engine_events(reference_trace, ports)
        flags = surplus_flag(events)
        reads = {cycle: (register, flags[cycle]) for cycle, register in events["reads"]}
        rdata = ports.index("axi_rdata")

    failures = []
    count = {"cycles": 0, "differing": 0, "rdata": 0, "ID": 0, "STATUS": 0, "undecided": 0}
    held = None
    with open(reference_trace) as old_file, open(current_trace) as new_file:
        for cycle, (old, new) in enumerate(itertools.zip_longest(old_file, new_file)):
            if old is None or new is None:
                ended = "the release's trace has ended" if old is None else "the trace has ended"
                failures.append(f"cycle {cycle}, {ended} and the other goes on")
                break
            count["cycles"] += 1
            if cycle in reads:
                register, flag = reads[cycle]
                held = {"register": register, "flags": flag, "cycle": cycle, "differed": False, "shown": False}
                if register == REGISTER_STATUS and len(flag) > 1:
                    count["undecided"] += 1
            watched = held and held["register"] in (REGISTER_ID, REGISTER_STATUS)
            if old == new and not watched:
                continue
            old_fields, new_fields = old.split(), new.split()
            if len(old_fields) != len(new_fields):
                failures.append(f"cycle {cycle}, {len(new_fields)} ports traced against {len(old_fields)}")
                count["differing"] += 1
                continue
            wrong = []
            repeated = False
            for index, port in enumerate(ports):
                old_value, new_value = old_fields[index], new_fields[index]
                if watched and index == rdata:
                    name = "ID" if held["register"] == REGISTER_ID else "STATUS"
                    if not rdata_allowed(held["register"], held["flags"], old_value, new_value):
                        flag = "/".join(str(value) for value in sorted(held["flags"]))
                        wrong.append(f"{port} {new_value} against {old_value} "
                                     f"(read of {name} at cycle {held['cycle']}, surplus flag {flag})")
                        repeated = held["shown"]
                        held["shown"] = True
                    elif old_value != new_value:
                        count["rdata"] += 1
                        if not held["differed"]:
                            held["differed"] = True
                            count[name] += 1
                elif old_value != new_value:
                    wrong.append(f"{port} {new_value} against {old_value}")
            if wrong:
                count["differing"] += 1

                # a wrong read is shown once, though its data stays on the port
                if len(failures) < 3 and not (repeated and len(wrong) == 1):
                    more = f" and {len(wrong) - 1} more ports" if len(wrong) > 1 else ""
                    failures.append(f"cycle {cycle}, {wrong[0]}{more}")
    return {"failures": failures, "count": count}


def stepping2(args):
    record = json.load(open(args.reference))
    if record.get("block_cycles") != BLOCK_CYCLES:
        sys.exit(f"cycle_compare: {args.reference} has blocks of {record.get('block_cycles')} cycles, not {BLOCK_CYCLES}")
    expected = record["runs"]
    runs = [run for run in bench_runs() if not args.dut or run["dut"] == args.dut]

    # the release's traces, as the committed digests hold them
    failures = 0
    for run in runs:
        trace = os.path.join(args.reference_traces, run["file"] + ".trace")
        if run["name"] not in expected:
            print(f"FAIL {run['name']}: not in {args.reference}")
        elif not os.path.exists(trace):
            print(f"FAIL {run['name']}: no release trace {trace}")
        elif digest(trace)["sha256"] != expected[run["name"]]["sha256"]:
            print(f"FAIL {run['name']}: {trace} differs from its digest in {args.reference}")
        else:
            continue
        failures += 1
    if failures:
        print(f"cycle_compare: {failures} of {len(runs)} release traces missing or changed, nothing compared")
        return 1

    def compare(run, trace):
        log = open(os.path.join(args.work, "logs", run["file"] + ".log"), errors="replace").read()
        result = compare_stepping2(run, os.path.join(args.reference_traces, run["file"] + ".trace"), trace)
        result["bench_errors"] = len(re.findall(r"^ERROR cycle", log, re.M))
        return result

    started = time.monotonic()
    results = run_all(runs, args.rtl, args.work, args.cells, args.jobs, STEPPING2_BENCH_ERRORS, compare)
    total = {"cycles": 0, "rdata": 0, "ID": 0, "STATUS": 0, "undecided": 0}
    for run in runs:
        name = run["name"]
        result = results[name]
        problems = result.get("failures", []) + ([result["error"]] if "error" in result else [])
        if "count" in result:
            count = result["count"]
            for key in total:
                total[key] += count[key]
            if count["differing"]:
                problems.insert(min(3, len(result["failures"])),
                                f"{count['differing']} of {count['cycles']} cycles outside the allowed differences")
        if problems:
            print(f"FAIL {name}: {problems[0]}")
            for problem in problems[1:]:
                print(f"  {problem}")
            failures += 1
            continue
        notes = [f"{count['cycles']} cycles"]
        if count["rdata"]:
            notes.append(f"{count['ID']} ID and {count['STATUS']} STATUS reads differ as allowed "
                         f"({count['rdata']} cycles of axi_rdata)")
        if count["undecided"]:
            notes.append(f"{count['undecided']} STATUS reads with the surplus flag undecided")
        if result["bench_errors"]:
            notes.append(f"bench failed on the ID and STATUS values alone ({result['bench_errors']} errors)")
        print(f"PASS {name}: {', '.join(notes)}")

    print(f"cycle_compare: {len(runs) - failures} of {len(runs)} runs of {args.rtl} equal to commit "
          f"{record['commit'][:7]} outside the allowed differences, {total['cycles']} cycles compared")
    print(f"cycle_compare: allowed differences in {total['ID']} ID reads and {total['STATUS']} STATUS reads, "
          f"{total['rdata']} cycles of axi_rdata; {total['undecided']} STATUS reads undecided; "
          f"{time.monotonic() - started:.0f} s")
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

    stepping = commands.add_parser("stepping2")
    stepping.add_argument("--rtl", required=True)
    stepping.add_argument("--reference", required=True)
    stepping.add_argument("--reference-traces", required=True)
    stepping.add_argument("--dut", choices=sorted(SIGNOFF))

    for command in (make, compare, stepping):
        command.add_argument("--work", required=True)
        command.add_argument("--cells", nargs="+", required=True)
        command.add_argument("--jobs", type=int, default=4)

    args = parser.parse_args()
    return {"reference": reference, "check": check, "stepping2": stepping2}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
