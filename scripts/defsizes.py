"""Small readers for placed DEF files and the LEF sizes of their masters."""

import re

MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")
CLASS = re.compile(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def read_lef_masters(paths):
    """Return {master: (width, height, class)} in microns."""
    masters = {}
    for path in paths:
        name = None
        kind = ""
        with open(path, errors="replace") as handle:
            for line in handle:
                match = MACRO.match(line)
                if match:
                    name = match.group(1)
                    kind = ""
                    continue
                if name is None:
                    continue
                match = CLASS.match(line)
                if match:
                    kind = " ".join(part for part in match.groups() if part)
                    continue
                match = SIZE.match(line)
                if match:
                    masters[name] = (float(match.group(1)), float(match.group(2)), kind)
                    if kind:
                        name = None
                if line.startswith("END " + (name or "\0")):
                    name = None
    return masters


def read_def(path):
    """Return (units, die box in microns, [(instance, master, x, y, orient)]); unplaced ones have None."""
    units = 1000
    die = None
    components = []
    inside = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if not match:
                    continue
                instance, master = match.groups()
                place = PLACE.search(line)
                if place:
                    x, y, orient = place.groups()
                    components.append((instance, master, int(x) / units, int(y) / units, orient))
                else:
                    components.append((instance, master, None, None, None))
    return units, die, components
