#!/usr/bin/env python3
"""Write a copy of a placed DEF with its first memory macro turned to R0.

The floorplan check must refuse the copy, because every first bank of a pair
faces east (MY).
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"^(\s*- \S+ fakeram\w+ \+ \w+ \( -?\d+ -?\d+ \) )FN( ;)", re.MULTILINE)
    damaged, count = pattern.subn(r"\1N\2", text, count=1)
    if count != 1:
        sys.exit(f"damage_floorplan: no mirrored macro in {source}")
    with open(target, "w") as handle:
        handle.write(damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
