#!/usr/bin/env python3
"""Write damaged copies of layout files for the self-tests of the own checks.

  damage_layout.py vt IN.def OUT.def            every RVT and LVT cell turned to SLVT
  damage_layout.py channel IN.def OUT.def UM    the east lane column moved east by UM
  damage_layout.py spef IN.spef OUT.spef FACTOR every capacitance scaled by FACTOR
  damage_layout.py abstract IN.lef OUT.lef      a 47 nm obstruction below the first pin's end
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


def abstract(source, target):
    text = open(source).read()
    pin = re.search(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M)
    layer = re.search(r"LAYER (\S+) ;", pin.group(2)).group(1)
    shapes = [tuple(float(v) for v in match.groups())
              for match in re.finditer(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(2))]
    x1, y1, x2, y2 = shapes[0]

    # beyond the far end of the pin and its own wiring
    if y2 - y1 >= x2 - x1:
        bottom = min(shape[1] for shape in shapes if shape[0] == x1 and shape[2] == x2)
        stub = (x1, bottom - 0.047, x2, bottom)
    else:
        left = min(shape[0] for shape in shapes if shape[1] == y1 and shape[3] == y2)
        stub = (left - 0.047, y1, left, y2)
    shape = "    LAYER %s ;\n      RECT %.3f %.3f %.3f %.3f ;\n" % (layer, *stub)
    start = text.index("\n  OBS\n") + len("\n  OBS\n")
    open(target, "w").write(text[:start] + shape + text[start:])


def main():
    kind, *arguments = sys.argv[1:]
    {"vt": vt, "channel": channel, "spef": spef, "abstract": abstract}[kind](*arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
