"""Close the abstract's lower layers and leave the supplies their top straps.

Run as: abstract.py RAW_LEF LEF --closed M1 ... M7 --supply-layer M9
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw")
    parser.add_argument("out")
    parser.add_argument("--closed", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    args = parser.parse_args()

    with open(args.raw) as handle:
        lines = handle.read().splitlines()

    size = None
    head, pins, tail = [], [], []
    supply_shapes = {}
    obstruction_layers = set()
    section = "head"
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if section == "head":
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+) ;", line)
            if match:
                size = match.groups()
            if words[:1] == ["PIN"]:
                section = "pins"
            else:
                head.append(line)
                continue
        if section == "pins":
            if words[:1] == ["PIN"]:
                pin = {"name": words[1], "lines": [line], "use": None}
                continue
            if words[:1] == ["OBS"]:
                section = "obstructions"
                continue
            pin["lines"].append(line)
            if words[:1] == ["USE"]:
                pin["use"] = words[1]
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"] and pin["use"] in ("POWER", "GROUND"):
                supply_shapes.setdefault(pin["name"], {}).setdefault(layer, []).append(tuple(words[1:5]))
            if words[:1] == ["END"] and words[1:2] == [pin["name"]]:
                pins.append(pin)
            continue
        if section == "obstructions":
            if words[:1] == ["LAYER"]:
                obstruction_layers.add(words[1])
            if words[:1] == ["END"] and len(words) == 1:
                section = "tail"
            continue
        tail.append(line)

    if size is None or not pins or section != "tail":
        sys.exit(f"abstract: {args.raw} is not a whole abstract")
    metal = {name for name in obstruction_layers if re.fullmatch(r"M\d+", name)}
    drawn = set(args.closed) | {layer for shapes in supply_shapes.values() for layer in shapes}
    if metal - drawn:
        sys.exit(f"abstract: shapes on {' '.join(sorted(metal - drawn))} belong to no supply")

    text = list(head)
    # signal pins as written, with their wiring
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            text.extend(pin["lines"])
            continue
        straps = sorted(set(supply_shapes[pin["name"]].get(args.supply_layer, [])), key=lambda box: [float(v) for v in box])
        if not straps:
            sys.exit(f"abstract: {pin['name']} has no shape on {args.supply_layer}")
        text.extend(line for line in pin["lines"] if line.split()[:1] in (["PIN"], ["DIRECTION"], ["USE"]))
        text.append("    PORT")
        text.append(f"      LAYER {args.supply_layer} ;")
        text.extend(f"        RECT  {' '.join(box)} ;" for box in straps)
        text.append("    END")
        text.append(f"  END {pin['name']}")

    # the closed layers, then the supply shapes between them and the straps
    width, height = size
    text.append("  OBS")
    for name in args.closed:
        text.append(f"    LAYER {name} ;")
        text.append(f"     RECT  0 0 {width} {height} ;")
    between = sorted({layer for shapes in supply_shapes.values() for layer in shapes} - set(args.closed) - {args.supply_layer})
    for name in between:
        boxes = sorted({box for shapes in supply_shapes.values() for box in shapes.get(name, [])},
                       key=lambda box: [float(v) for v in box])
        text.append(f"    LAYER {name} ;")
        text.extend(f"     RECT  {' '.join(box)} ;" for box in boxes)
    text.append("  END")
    text.extend(tail)

    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    supplies = sum(1 for pin in pins if pin["use"] in ("POWER", "GROUND"))
    print(f"abstract: {len(pins) - supplies} signal pins, {supplies} supply pins on {args.supply_layer}, "
          f"closed {args.closed[0]} to {args.closed[-1]}, supply shapes kept on {' '.join(between) or 'no other layer'}")


if __name__ == "__main__":
    main()
