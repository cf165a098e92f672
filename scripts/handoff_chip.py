#!/usr/bin/env python3
"""Write a chip netlist with a register on every bit of the block's ports.

Run as: handoff_chip.py RTL_TOP CHIP_NETLIST
"""

import re
import sys

FLOP = "DFFHQNx1_ASAP7_75t_R"
TIE = "TIELOx1_ASAP7_75t_R"
TIED = ("test_mode", "scan_en")


def rtl_ports(path, top):
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{top}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"chip: no module {top} in {path}")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+(?:logic|wire)?\s*(?:\[(\d+):0\])?\s*(\w+)", line)
        if not match:
            sys.exit(f"chip: cannot read the port line '{line}'")
        direction, msb, name = match.groups()
        ports.append((name, direction, int(msb) + 1 if msb else 0))
    return ports


def bits(name, width):
    if not width:
        return [("", "")]
    return [(f"[{bit}]", f"_{bit}") for bit in range(width)]


def main():
    rtl, out = sys.argv[1:3]
    # The ports come from the RTL, so that no view under test shapes its own trial.
    ports = rtl_ports(rtl, "ibc_engine")
    chip_ports = ["clk"]
    declarations = ["  input clk;"]
    connections = []
    cells = []
    for name, direction, width in ports:
        if name == "clk":
            connections.append(".clk(clk)")
            continue
        vector = f"[{width - 1}:0] " if width else ""
        net = f"to_{name}" if direction == "input" else f"from_{name}"
        declarations.append(f"  wire {vector}{net};")
        connections.append(f".{name}({net})")
        if name in TIED:
            cells.append(f"  {TIE} tie_{name} (.L({net}));")
            continue
        outside = f"d_{name}" if direction == "input" else f"q_{name}"
        chip_ports.append(outside)
        declarations.append(f"  {direction} {vector}{outside};")
        if direction == "input":
            role = "reset" if name.endswith("_rst_n") else "phase" if name == "clk_phase" else "launch"
            for index, suffix in bits(name, width):
                cells.append(f"  {FLOP} {role}_{name}{suffix} (.CLK(clk), .D({outside}{index}), .QN({net}{index}));")
        else:
            for index, suffix in bits(name, width):
                cells.append(f"  {FLOP} capture_{name}{suffix} (.CLK(clk), .D({net}{index}), .QN({outside}{index}));")

    lines = [f"module chip ({', '.join(chip_ports)});"] + declarations + [""]
    lines.append("  ibc_engine u_engine (" + ",\n    ".join(connections) + ");")
    lines += [""] + cells + ["endmodule"]
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"chip: {len(ports)} ports of ibc_engine, {len(cells)} cells around it")


if __name__ == "__main__":
    main()
