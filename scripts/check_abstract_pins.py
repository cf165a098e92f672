"""Fail where a LEF abstract has an obstruction that continues a pin as a line.

Such an obstruction is a narrow shape of no net at the pin's end, no wider
than the pin, which the parent's router keeps an end-of-line space from.
"""

import re
import sys


def rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *(float(v) for v in words[1:5])))
    return shapes


def main(paths):
    failures = 0
    for path in paths:
        text = open(path).read()
        pins = {match.group(1): rects(match.group(2))
                for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M)}
        start = text.find("\n  OBS\n")
        if start < 0 or not pins:
            print(f"FAIL {path}: no pins or no obstructions to read")
            failures += 1
            continue
        obstructions = rects(text[start:text.index("\n  END\n", start)])
        found = []
        for name, shapes in pins.items():
            for layer, x1, y1, x2, y2 in shapes:
                vertical = y2 - y1 >= x2 - x1
                for olayer, a1, b1, a2, b2 in obstructions:
                    if olayer != layer or a1 > x2 or a2 < x1 or b1 > y2 or b2 < y1:
                        continue
                    if vertical:
                        in_line = a1 >= x1 and a2 <= x2 and (b1 < y1 or b2 > y2)
                    else:
                        in_line = b1 >= y1 and b2 <= y2 and (a1 < x1 or a2 > x2)
                    inside_pin = any(l == layer and s1 <= a1 and t1 <= b1 and a2 <= s2 and b2 <= t2
                                     for l, s1, t1, s2, t2 in shapes)
                    if in_line and not inside_pin:
                        found.append(f"{name} {layer} obstruction {a1} {b1} {a2} {b2}")
        for line in sorted(set(found)):
            print(f"  {line}")
        verdict = "FAIL" if found else "PASS"
        print(f"{verdict} {path}: {len(pins)} pins, {len(set(found))} obstructions in line with a pin")
        failures += bool(found)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
