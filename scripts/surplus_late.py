#!/usr/bin/env python3
"""Copy the register file with the surplus flag registered once more before the read mux."""

import argparse
import sys

STATUS = "      ADDRESS_STATUS: read_value = {29'd0, status_surplus, status_idle, status_clear_busy};\n"
LATE = "      ADDRESS_STATUS: read_value = {29'd0, status_surplus_late, status_idle, status_clear_busy};\n"
READ_DATA = "  // read data\n"
STAGE = """  // surplus flag, one core cycle late
  logic status_surplus_late;

  always_ff @(posedge clk) begin
    status_surplus_late <= status_surplus;
  end

"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(STATUS) != 1 or text.count(READ_DATA) != 1:
        sys.exit(f"surplus_late: the STATUS read of {args.source} was not found exactly once")
    text = text.replace(STATUS, LATE).replace(READ_DATA, STAGE + READ_DATA)
    open(args.output, "w").write(text)
    print(f"surplus_late: {args.output} reads the surplus flag of {args.source} one core cycle late")
    return 0


if __name__ == "__main__":
    sys.exit(main())
