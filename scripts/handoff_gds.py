#!/usr/bin/env python3
"""Check that the block's GDS holds its hardened blocks and matches its abstract.

Run as: handoff_gds.py --gds GDS --lef LEF --block NAME COUNT --without-layout CELL...
"""

import argparse
import re
import sys

import klayout.db as db


def lef_size(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not match:
        sys.exit(f"FAIL gds: no macro size in {path}")
    return match.group(1), float(match.group(2)), float(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--block", nargs=2, required=True)
    parser.add_argument("--without-layout", nargs="*", default=[])
    args = parser.parse_args()
    top_name, width, height = lef_size(args.lef)
    block_name, block_count = args.block[0], int(args.block[1])

    layout = db.Layout()
    layout.read(args.gds)
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'} gds {name}: {detail}")
        failures += 0 if ok else 1

    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == [top_name], f"top cells {' '.join(tops)}")
    top = layout.cell(top_name)
    if top is None:
        return 1

    # the outline may stand out by the supply straps' line end, and no more
    box = top.dbbox()
    slack = 0.1
    inside = abs(box.left) < slack and abs(box.bottom) < slack and abs(box.right - width) < slack and abs(box.top - height) < slack
    verdict("outline", inside, f"{box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} against {width} by {height} in the abstract")

    block = layout.cell(block_name)
    count = sum(1 for inst in top.each_inst() if inst.cell.name == block_name) if block else 0
    shapes = sum(block.shapes(index).size() for index in layout.layer_indexes()) if block else 0
    verdict("blocks", count == block_count and shapes > 0,
            f"{count} instances of {block_name}, which holds {shapes} shapes of its own")

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() or cell.is_ghost_cell())
    verdict("cells", empty == sorted(args.without_layout), f"cells without layout: {' '.join(empty) or 'none'}")

    print(f"handoff gds: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
