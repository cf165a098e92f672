#!/usr/bin/env python3
"""Compare a layout after a metal-only ECO with its base, and name the masks that the ECO changes."""

import argparse
import collections
import os
import re
import sys

from eco_splice import (Tech, WiringError, def_items, def_units_and_rules, head_text, layer_usage, masks_of,
                        net_widths, read_names, shift_x, split_net, text_digest, wiring_shapes, wiring_words)

CONNECTION = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?")
SHOWN = 10


class Layout:
    def __init__(self):
        self.lines = collections.defaultdict(list)
        self.components = {}
        self.pins = {}
        self.specials = {}
        self.nets = {}
        self.others = collections.defaultdict(collections.Counter)


def normal(lines):
    return " ".join(" ".join(lines).split())


def read_layout(path, keep=lambda name: False):
    """Digests of every part of a DEF; the nets that keep() names also keep their lines."""
    layout = Layout()
    kept = {}
    for section, name, lines in def_items(path):
        if name is None:
            line = lines[0].strip()
            if section is None and line and not line.startswith("#"):
                layout.lines[line.split()[0]].append(" ".join(line.split()))
        elif section == "COMPONENTS":
            text = normal(lines)
            words = text.split()
            match = PLACEMENT.search(text)
            place = match.groups() if match else (None, None, None, None)
            layout.components[name] = (words[2], place, text)
        elif section == "PINS":
            layout.pins[name] = normal(lines)
        elif section == "SPECIALNETS":
            layout.specials[name] = text_digest(lines)
        elif section == "NETS":
            layout.nets[name] = text_digest(lines)
            if keep(name):
                kept[name] = lines
        else:
            layout.others[section][normal(lines)] += 1
    return layout, kept


def read_directions(paths):
    """Pin directions of every macro in the cell and block LEFs."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro, pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def listed_kinds(final, kept, names, directions):
    """Sort the listed nets of the final layout by what is left on them; name any input without a driver."""
    kinds = collections.Counter()
    problems = []
    for name in names:
        lines = kept.get(name)
        if lines is None:
            problems.append(f"listed net {name}: not in the final layout")
            continue
        head, wiring = split_net(lines)
        drivers = inputs = 0
        unknown = []
        for instance, pin in CONNECTION.findall(head_text(head)):
            if instance == "PIN":
                match = re.search(r"\+ DIRECTION (\w+)", final.pins.get(pin, ""))
                direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(match.group(1)) if match else None
            else:
                direction = directions.get((final.components.get(instance, (None,))[0], pin))
            if direction == "OUTPUT":
                drivers += 1
            elif direction == "INPUT":
                inputs += 1
            else:
                unknown.append(f"{instance}/{pin}")
        if unknown:
            problems.append(f"listed net {name}: pins of unknown direction {' '.join(unknown[:SHOWN])}")
        elif inputs and drivers != 1:
            problems.append(f"listed net {name}: {inputs} inputs with {drivers} drivers")
        elif inputs and not wiring:
            problems.append(f"listed net {name}: {inputs} inputs and no wiring")
        elif inputs:
            kinds["routed"] += 1
        elif drivers:
            kinds["driver only"] += 1
        else:
            kinds["no pin"] += 1
    return kinds, problems


def net_shapes(lines, tech, defaults, rules):
    head, wiring = split_net(lines)
    if not wiring:
        return []
    return wiring_shapes(wiring_words(wiring), tech, net_widths(head_text(head), defaults, rules))


def compare(base_path, final_path, names, tech, directions):
    """Return (problems, notes, per-layer counts of removed and added shapes, via names touched)."""
    listed = set(names)
    problems = []
    notes = []
    units, rules, def_vias = def_units_and_rules(base_path)
    tech.units = units
    tech.add_def_vias(def_vias)
    tech.add_def_vias(def_units_and_rules(final_path)[2])
    defaults = tech.default_widths(units)

    base, base_kept = read_layout(base_path, lambda name: name in listed)
    final, final_kept = read_layout(final_path, lambda name: name in listed)

    # outline, rows and the other plain statements
    for word in sorted(set(base.lines) | set(final.lines)):
        if word == "END":
            continue
        before, after = base.lines.get(word, []), final.lines.get(word, [])
        if before != after:
            changed = sum(1 for a, b in zip(before, after) if a != b) + abs(len(before) - len(after))
            label = {"DIEAREA": "die area", "ROW": "rows", "TRACKS": "tracks"}.get(word, word)
            problems.append(f"{label}: {changed} of {len(before)} statements differ")

    # components
    moved = []
    for name, (master, place, text) in base.components.items():
        other = final.components.get(name)
        if other is None:
            moved.append(f"{name} removed")
        elif other[0] != master:
            moved.append(f"{name} {master} became {other[0]}")
        elif other[1] != place:
            moved.append(f"{name} {' '.join(filter(None, place))} became {' '.join(filter(None, other[1]))}")
        elif other[2] != text:
            moved.append(f"{name} has other attributes")
    moved += [f"{name} added" for name in final.components if name not in base.components]
    if moved:
        problems.append(f"components: {len(moved)} differ: " + "; ".join(moved[:SHOWN]))
    else:
        notes.append(f"components: {len(base.components)} with the same master, place and orientation")

    # pins and special nets
    for label, before, after in (("pins", base.pins, final.pins), ("special nets", base.specials, final.specials)):
        differ = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
        if differ:
            problems.append(f"{label}: {len(differ)} differ: " + " ".join(differ[:SHOWN]))
        else:
            notes.append(f"{label}: {len(before)} unchanged")

    # other sections
    for section in sorted(set(base.others) | set(final.others)):
        if base.others.get(section) != final.others.get(section):
            problems.append(f"{section.lower()}: entries differ")

    # nets
    differ = sorted(name for name in set(base.nets) | set(final.nets) if base.nets.get(name) != final.nets.get(name))
    unlisted = [name for name in differ if name not in listed]
    if unlisted:
        problems.append(f"nets not listed: {len(unlisted)} differ: " + " ".join(unlisted[:SHOWN]))
    else:
        notes.append(f"nets not listed: {len(base.nets) - len(listed & set(base.nets))} unchanged")
    notes.append(f"listed nets: {len([name for name in differ if name in listed])} of {len(listed)} differ")

    # what each listed net keeps: routed, no pin at all, or a driver's output alone
    kinds, open_inputs = listed_kinds(final, final_kept, names, directions)
    problems += open_inputs
    if not open_inputs:
        notes.append(f"listed nets: {kinds['routed']} routed with a driver and inputs, {kinds['no pin']} with no pin, "
                     f"{kinds['driver only']} with a driver's output alone; no input without a driver")

    # wiring of every net that differs
    if unlisted:
        wanted = set(unlisted)
        base_kept.update(read_layout(base_path, lambda name: name in wanted)[1])
        final_kept.update(read_layout(final_path, lambda name: name in wanted)[1])
    removed = collections.Counter()
    added = collections.Counter()
    vias = set()
    for name in differ:
        try:
            before = collections.Counter(net_shapes(base_kept.get(name, []), tech, defaults, rules))
            after = collections.Counter(net_shapes(final_kept.get(name, []), tech, defaults, rules))
        except (WiringError, IndexError, ValueError) as error:
            problems.append(f"net {name}: wiring unreadable ({error})")
            continue
        for shapes, counter in ((before - after, removed), (after - before, added)):
            wires, cuts = layer_usage(shapes.elements(), tech)
            counter.update(wires)
            counter.update(cuts)
            vias.update(shape[1] for shape in shapes if shape[0] == "via")
    return problems, notes, removed, added, vias


def report(problems, notes, removed, added, vias, tech):
    for note in notes:
        print("PASS eco/" + note)
    for problem in problems:
        print("FAIL eco/" + problem)
    print("changed wiring by layer (shapes removed and added)")
    print("  layer  removed  added")
    for layer in sorted(set(removed) | set(added), key=tech.rank):
        print(f"  {layer:<6} {removed.get(layer, 0):>7}  {added.get(layer, 0):>5}")
    metal = {layer: 1 for layer in set(removed) | set(added) if tech.kind.get(layer) == "ROUTING"}
    cut = {layer: 1 for layer in set(removed) | set(added) if tech.kind.get(layer) != "ROUTING"}
    print("masks changed: " + (" ".join(masks_of(metal, cut, vias, tech)) or "none"))
    print("eco_compare: " + ("FAIL" if problems else "PASS"))


def damage(source, target, listed, directions, masters):
    """Copy a DEF with one unlisted net's first wire moved by a track, one component moved by a site and one
    listed net's driver taken off."""
    net = component = cut = None
    with open(target, "w") as out:
        for section, name, lines in def_items(source):
            if component is None and section == "COMPONENTS" and name is not None:
                match = PLACEMENT.search(lines[0])
                if match and match.group(2) is not None:
                    start = match.start(2)
                    lines = [lines[0][:start] + str(int(match.group(2)) + 54) + lines[0][match.end(2):]] + lines[1:]
                    component = name
            elif net is None and section == "NETS" and name is not None and name not in listed:
                for index, line in enumerate(lines):
                    if re.match(r"\s*(?:\+ ROUTED|NEW) \S+ \( -?\d+ ", line):
                        lines = list(lines)
                        lines[index] = shift_x(line, 36)
                        net = name
                        break
            elif cut is None and section == "NETS" and name in listed:
                head, wiring = split_net(lines)
                text = head_text(head)
                pins = CONNECTION.findall(text)
                outputs = [pin for pin in pins if directions.get((masters.get(pin[0]), pin[1])) == "OUTPUT"]
                if outputs and len(pins) > 1:
                    instance, pin = outputs[0]
                    lines = [re.sub(rf"\( {re.escape(instance)} {re.escape(pin)} \)", "", line) for line in head]
                    lines += wiring
                    cut = name
            out.writelines(lines)
    return net, component, cut


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("nets")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", nargs="+", required=True, help="cell and block LEFs, for pin directions")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    tech = Tech(args.lef)
    names = read_names(args.nets)
    directions = read_directions(args.cells)

    if args.self_test:
        damaged = os.path.join(os.path.dirname(os.path.abspath(args.final)), "eco_compare_selftest.def")
        masters = {name: entry[0] for name, entry in read_layout(args.final)[0].components.items()}
        net, component, cut = damage(args.final, damaged, set(names), directions, masters)
        problems, *_ = compare(args.base, damaged, names, tech, directions)
        os.unlink(damaged)
        net_caught = any(problem.startswith("nets not listed") and f" {net}" in problem for problem in problems)
        component_caught = any(problem.startswith("components") and f" {component} " in f" {problem} "
                               for problem in problems)
        cut_caught = any(problem.startswith(f"listed net {cut}: ") and "drivers" in problem for problem in problems)
        if net and component and cut and net_caught and component_caught and cut_caught:
            print(f"selftest PASS: the compare refused a layout with a wire of {net} and the cell {component} moved "
                  f"and the driver of {cut} taken off")
            for problem in problems:
                print("  " + problem)
            return 0
        print(f"selftest FAIL: a wire of {net} moved caught {net_caught}, the cell {component} moved "
              f"caught {component_caught}, the driver of {cut} taken off caught {cut_caught}")
        return 1

    try:
        problems, notes, removed, added, vias = compare(args.base, args.final, names, tech, directions)
    except WiringError as error:
        print(f"FAIL eco/{error}")
        print("eco_compare: FAIL")
        return 1
    report(problems, notes, removed, added, vias, tech)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
