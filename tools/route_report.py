#!/usr/bin/env python3
"""Router's own rule check at the end of each level's routing.

Reads the detailed router's log of the route stage, and of the ECO stage
where that stage routed again, and fails unless the last pass of each reports
zero violations and its marker report lists none. A log without the router's
count, or a report that is missing, fails as well.

Usage: route_report.py LEVEL_DIR [LEVEL_DIR ...]
"""
import pathlib
import re
import sys

COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.")


def last_count(log):
    counts = [int(m.group(1)) for m in COUNT.finditer(log.read_text(errors="replace"))]
    return counts[-1] if counts else None


def check_level(folder):
    problems = []
    stages = [("route", True), ("eco", False)]
    for stage, required in stages:
        log = folder / f"{stage}.log"
        report = folder / f"{stage}_drc.rpt"
        if not log.is_file():
            if required:
                problems.append(f"{log}: missing")
            continue
        count = last_count(log)
        if count is None:
            if required:
                problems.append(f"{log}: no violation count of the detailed router")
            continue
        if not report.is_file():
            problems.append(f"{report}: missing")
            continue
        markers = report.read_text(errors="replace").count("violation type")
        print(f"{folder.name} {stage}: router count {count}, markers in report {markers}")
        if count != 0 or markers != 0:
            problems.append(f"{folder.name} {stage}: {count} violations, {markers} markers")
    return problems


def main(argv):
    if len(argv) < 2:
        print(__doc__)
        return 2
    problems = []
    for name in argv[1:]:
        problems += check_level(pathlib.Path(name))
    for problem in problems:
        print(f"FAIL {problem}")
    if not problems:
        print("PASS router rule check: no violation at the end of routing")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
