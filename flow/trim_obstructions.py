"""Drop from a LEF abstract each obstruction that lies within one pin's own shapes.

add_pin_wiring writes a pin's own wiring as part of the pin, but the abstract
writer still lists that wiring among the obstructions. A narrow piece of it at
the pin's end then reads as a line end of no net beside the pin.
"""

import re
import sys


def covered(rect, shapes):
    """True when the union of shapes covers rect."""
    x1, y1, x2, y2 = rect
    xs = sorted({x1, x2} | {v for s in shapes for v in (s[0], s[2]) if x1 < v < x2})
    ys = sorted({y1, y2} | {v for s in shapes for v in (s[1], s[3]) if y1 < v < y2})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            xm = (xa + xb) / 2
            ym = (ya + yb) / 2
            if not any(s[0] <= xm <= s[2] and s[1] <= ym <= s[3] for s in shapes):
                return False
    return True


def pin_shapes(text):
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        shapes = {}
        layer = None
        for line in match.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.setdefault(layer, []).append(tuple(float(v) for v in words[1:5]))
        pins.append(shapes)
    return pins


def main(source, target):
    text = open(source).read()
    pins = pin_shapes(text)
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    kept = []
    dropped = 0
    layer = None
    for line in text[start:end].splitlines(True):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rect = tuple(float(v) for v in words[1:5])
            if any(covered(rect, pin.get(layer, [])) for pin in pins if layer in pin
                   and any(s[0] <= rect[2] and rect[0] <= s[2] and s[1] <= rect[3] and rect[1] <= s[3]
                           for s in pin[layer])):
                dropped += 1
                continue
        kept.append(line)
    open(target, "w").write(text[:start] + "".join(kept) + text[end:])
    print(f"trim_obstructions: {dropped} obstructions within pins dropped")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
