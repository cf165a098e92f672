#!/usr/bin/env python3
"""Write damaged copies of layout files for the self-tests of the own checks.

  damage_layout.py vt IN.def OUT.def            every RVT and LVT cell turned to SLVT
  damage_layout.py channel IN.def OUT.def UM    the east lane column moved east by UM
  damage_layout.py spef IN.spef OUT.spef FACTOR every capacitance scaled by FACTOR
"""

import re
import sys


def vt(source, target):
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"(\s-\s+\S+\s+\w+_ASAP7_75t_)(R|L)\b", r"\1SL", text)
    with open(target, "w") as handle:
        handle.write(text)


def channel(source, target, microns):
    with open(source) as handle:
        lines = handle.readlines()
    units = 1000
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
    lanes = [re.match(r"\s*-\s+(\S+)\s+ibc_lane\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line) for line in lines]
    east = max(int(match.group(2)) for match in lanes if match)
    shift = round(float(microns) * units)
    for number, match in enumerate(lanes):
        if match and int(match.group(2)) == east:
            lines[number] = lines[number].replace(f"( {east} ", f"( {east + shift} ", 1)
    with open(target, "w") as handle:
        handle.writelines(lines)


def spef(source, target, factor):
    factor = float(factor)
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith(("*RES", "*END", "*CONN", "*D_NET")):
                section = None
            if line.startswith("*D_NET"):
                parts = line.split()
                line = f"{parts[0]} {parts[1]} {float(parts[2]) * factor:g}\n"
            elif section == "cap" and not line.startswith("*CAP"):
                parts = line.split()
                if len(parts) >= 3:
                    parts[-1] = f"{float(parts[-1]) * factor:g}"
                    line = " ".join(parts) + "\n"
            writer.write(line)


def main():
    kind, *arguments = sys.argv[1:]
    {"vt": vt, "channel": channel, "spef": spef}[kind](*arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
