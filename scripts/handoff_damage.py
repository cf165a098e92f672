#!/usr/bin/env python3
"""Write a damaged copy of one hand-off view, for the checks' self-test.

Run as: handoff_damage.py KIND SOURCE COPY [PIN [VALUE]]

  lef-rename     the pin takes the name VALUE
  lef-move       the pin's shapes move VALUE um along its edge
  liberty-rename the pin takes the name VALUE
  liberty-setup  the pin's setup constraints grow by VALUE ps
  liberty-untime the pin loses its timing groups
  netlist-rename the port and its net take the name VALUE
  gds-empty      the cell PIN loses its layout
"""

import re
import sys


def lef_rename(text, pin, name):
    text, count = re.subn(rf"^(  PIN |  END ){re.escape(pin)}$", lambda match: match.group(1) + name, text, flags=re.M)
    return text, count == 2


def lef_move(text, pin, distance):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.S | re.M)
    if not block:
        return text, False
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text)
    width = float(size.group(1))

    def shift(match):
        x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
        # along the edge: in y on the west and east edges, in x on the others
        if x1 == 0 or x2 == width:
            y1, y2 = y1 + distance, y2 + distance
        else:
            x1, x2 = x1 + distance, x2 + distance
        return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", shift, block.group(0))
    return text[:block.start()] + moved + text[block.end():], moved != block.group(0)


def liberty_rename(text, pin, name):
    text, count = re.subn(rf'pin\("{re.escape(pin)}"\)', f'pin("{name}")', text)
    return text, count == 1


def liberty_setup(text, pin, amount):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return text, False
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]

    def raise_values(match):
        numbers = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) + amount:g}", match.group(2))
        return match.group(1) + numbers

    def raise_group(match):
        group = match.group(0)
        if "timing_type : setup_rising;" not in group:
            return group
        return re.sub(r"(values\()(.*?)(?=\);)", raise_values, group, flags=re.S)

    changed = re.sub(r"timing\(\) \{.*?\n      \}", raise_group, body, flags=re.S)
    return text[:start] + changed + text[end:], changed != body


def liberty_untime(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return text, False
    end = text.find("\n    pin(", start + 1)
    body = text[start:end]
    changed = re.sub(r"\n      timing\(\) \{.*?\n      \}", "", body, flags=re.S)
    return text[:start] + changed + text[end:], changed != body


def netlist_rename(text, pin, name):
    text, count = re.subn(rf"\b{re.escape(pin)}\b", name, text)
    return text, count > 0


def gds_empty(source, copy, cell_name):
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    cell = layout.cell(cell_name)
    if cell is None:
        return False
    cell.clear()
    layout.write(copy)
    return True


def main():
    kind, source, copy = sys.argv[1:4]
    pin = sys.argv[4] if len(sys.argv) > 4 else None
    value = sys.argv[5] if len(sys.argv) > 5 else None
    if kind == "gds-empty":
        ok = gds_empty(source, copy, pin)
    else:
        with open(source) as handle:
            text = handle.read()
        damage = {"lef-rename": lambda: lef_rename(text, pin, value),
                  "lef-move": lambda: lef_move(text, pin, float(value)),
                  "liberty-rename": lambda: liberty_rename(text, pin, value),
                  "liberty-setup": lambda: liberty_setup(text, pin, float(value)),
                  "liberty-untime": lambda: liberty_untime(text, pin),
                  "netlist-rename": lambda: netlist_rename(text, pin, value)}[kind]
        text, ok = damage()
        if ok:
            with open(copy, "w") as handle:
                handle.write(text)
    if not ok:
        sys.exit(f"damage: {kind} found nothing to change for {pin} in {source}")
    print(f"damage: {kind} {pin or ''} {value or ''} written to {copy}")


if __name__ == "__main__":
    main()
