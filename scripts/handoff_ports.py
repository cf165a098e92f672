#!/usr/bin/env python3
"""Compare the ports of the block's hand-off views with each other.

Run as: handoff_ports.py --top NAME --lef LEF --liberty LIB... --netlist V --pins PINS
"""

import argparse
import re
import sys

SUPPLY_USES = ("POWER", "GROUND")
EDGES = ("south", "east", "north", "west")


def bit_name(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def ports_from_bits(bits, view):
    """{port: (direction, width)} from {bit name: direction}; width 0 for a scalar."""
    grouped = {}
    for name, direction in bits.items():
        base, index = bit_name(name)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, members in grouped.items():
        directions = {direction for _, direction in members}
        if len(directions) != 1:
            sys.exit(f"FAIL {view}: bits of {base} disagree on direction")
        indices = [index for index, _ in members]
        if indices == [None]:
            ports[base] = (directions.pop(), 0)
        elif None in indices or sorted(indices) != list(range(len(indices))):
            sys.exit(f"FAIL {view}: {base} is no whole bus from bit 0")
        else:
            ports[base] = (directions.pop(), len(indices))
    return ports


def read_lef(path, top):
    with open(path) as handle:
        lines = handle.read().splitlines()
    size = None
    pins = {}
    supplies = {}
    pin = None
    inside = False
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", top]:
            inside = True
            continue
        if not inside:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
        elif pin and words[0] == "DIRECTION":
            pin["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            pin["use"] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
        elif pin and words[0] == "END" and words[1:2] == [pin["name"]]:
            if pin["direction"] is None or not pin["shapes"]:
                sys.exit(f"FAIL lef: pin {pin['name']} has no direction or no shape")
            if pin["use"] in SUPPLY_USES:
                supplies[pin["name"]] = pin
            else:
                pins[pin["name"]] = pin
            pin = None
        elif words[:2] == ["END", top]:
            break
    if size is None or not pins:
        sys.exit(f"FAIL lef: no macro {top} with pins in {path}")
    return size, pins, supplies


def lef_edge(pin, size):
    """The one shape of a pin that lies on the boundary: (edge, layer, position)."""
    width, height = size
    found = []
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        if abs(x1) < 1e-6:
            found.append(("west", layer, (y1 + y2) / 2))
        elif abs(x2 - width) < 1e-6:
            found.append(("east", layer, (y1 + y2) / 2))
        elif abs(y1) < 1e-6:
            found.append(("south", layer, (x1 + x2) / 2))
        elif abs(y2 - height) < 1e-6:
            found.append(("north", layer, (x1 + x2) / 2))
    if len(set(found)) != 1:
        return None
    return found[0]


def liberty_groups(text):
    """Yield (kind, name, body) for each top-level group inside the cell."""
    position = 0
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(text, position)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                sys.exit("FAIL liberty: a group is not closed")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]
        position = index


def read_liberty(path, top):
    with open(path) as handle:
        text = handle.read()
    library = next((body for kind, _, body in liberty_groups(text) if kind == "library"), None)
    if library is None:
        sys.exit(f"FAIL liberty: no library group in {path}")
    types = {}
    cell = None
    for kind, name, body in liberty_groups(library):
        if kind == "type":
            width = re.search(r"bit_width\s*:\s*(\d+)", body)
            types[name] = int(width.group(1)) if width else None
        if kind == "cell" and name == top:
            cell = body
    if cell is None:
        sys.exit(f"FAIL liberty: no cell {top} in {path}")
    ports = {}
    for kind, name, body in liberty_groups(cell):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        if kind == "pin":
            if not direction:
                sys.exit(f"FAIL liberty: pin {name} has no direction")
            ports[name] = (direction.group(1), 0)
        elif kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)\"?\s*;", body)
            if not bus_type or types.get(bus_type.group(1)) is None or not direction:
                sys.exit(f"FAIL liberty: bus {name} has no type, width or direction")
            bits = [bit for kind_bit, bit, _ in liberty_groups(body) if kind_bit == "pin"]
            if len(bits) != types[bus_type.group(1)]:
                sys.exit(f"FAIL liberty: bus {name} lists {len(bits)} of {types[bus_type.group(1)]} bits")
            ports[name] = (direction.group(1), types[bus_type.group(1)])
        elif kind != "pg_pin":
            continue
    return ports


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"FAIL netlist: no module {top} in {path}")
    header = [name.strip() for name in module.group(1).split(",")]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        direction, msb, lsb, name = match.groups()
        if msb is not None and int(lsb) != 0:
            sys.exit(f"FAIL netlist: {name} does not end at bit 0")
        ports[name] = (direction, int(msb) + 1 if msb is not None else 0)
    if sorted(header) != sorted(ports):
        sys.exit("FAIL netlist: the port list and the declarations differ")
    return ports


def read_pins(path, top):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if len(lines[0]) != 3 or lines[0][0] != top:
        sys.exit(f"FAIL pins: the first line of {path} names no {top} and size")
    size = (float(lines[0][1]), float(lines[0][2]))
    pins = {}
    order = []
    for number, words in enumerate(lines[1:], 2):
        if len(words) != 5 or words[0] not in EDGES or words[3] not in ("input", "output", "inout"):
            sys.exit(f"FAIL pins: line {number} cannot be read: {' '.join(words)}")
        edge, layer, position, direction, name = words
        pins[name] = (edge, layer, float(position), direction)
        order.append((EDGES.index(edge), float(position)))
    if order != sorted(order):
        sys.exit("FAIL pins: the pins are not in order along the edges")
    return size, pins


def compare(views):
    failures = 0
    reference_name, reference = views[0]
    for name, ports in views[1:]:
        problems = []
        for port in sorted(set(reference) | set(ports)):
            if port not in ports:
                problems.append(f"{port} missing")
            elif port not in reference:
                problems.append(f"{port} not in the {reference_name}")
            elif ports[port] != reference[port]:
                problems.append(f"{port} {ports[port]} against {reference[port]}")
        if problems:
            failures += 1
            print(f"FAIL ports {name}: {len(problems)} differences from the {reference_name}: {'; '.join(problems[:8])}")
        else:
            print(f"PASS ports {name}: the same {len(ports)} ports as the {reference_name}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--supply-layer", default="M9")
    args = parser.parse_args()

    size, lef_pins, supplies = read_lef(args.lef, args.top)
    pins_size, pins = read_pins(args.pins, args.top)
    netlist = read_netlist(args.netlist, args.top)
    views = [("netlist", netlist),
             ("lef", ports_from_bits({name: pin["direction"] for name, pin in lef_pins.items()}, "lef")),
             ("pins", ports_from_bits({name: pin[3] for name, pin in pins.items()}, "pins"))]
    for path in args.liberty:
        views.append((path.rsplit("/", 1)[-1], read_liberty(path, args.top)))
    failures = compare(views)

    # supplies
    layers = {name: {layer for layer, _ in pin["shapes"]} for name, pin in supplies.items()}
    uses = {name: pin["use"] for name, pin in supplies.items()}
    if uses == {"VDD": "POWER", "VSS": "GROUND"} and all(found == {args.supply_layer} for found in layers.values()):
        print(f"PASS supplies: VDD and VSS on {args.supply_layer} only, "
              f"{sum(len(pin['shapes']) for pin in supplies.values())} straps")
    else:
        failures += 1
        print(f"FAIL supplies: {uses} on {layers}")

    # pin places
    if max(abs(a - b) for a, b in zip(size, pins_size)) > 1e-6:
        failures += 1
        print(f"FAIL places: the abstract is {size} and the pin order file {pins_size}")
    misplaced = []
    for name, pin in sorted(lef_pins.items()):
        place = lef_edge(pin, size)
        if name not in pins:
            continue
        edge, layer, position, _ = pins[name]
        if place is None or place[0] != edge or place[1] != layer or abs(place[2] - position) > 0.0015:
            misplaced.append(f"{name} at {place} against {edge} {layer} {position}")
    if misplaced:
        failures += 1
        print(f"FAIL places: {len(misplaced)} pins of the abstract differ from the pin order file: {'; '.join(misplaced[:8])}")
    else:
        counts = {edge: sum(1 for pin in pins.values() if pin[0] == edge) for edge in EDGES}
        print(f"PASS places: {len(lef_pins)} pins on the edge, layer and position of the pin order file "
              f"({', '.join(f'{edge} {count}' for edge, count in counts.items())})")

    print(f"handoff ports: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
