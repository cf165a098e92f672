#!/usr/bin/env python3
"""Copy the top's merge stage with res_valid of the first result word after reset held back one cycle."""

import argparse
import sys

OUTPUT = "  assign res_valid = fifo_filled & port_rst_n;\n"

DELAYED = """  logic first_result_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_result_seen <= 1'b0;
    end else if (fifo_filled) begin
      first_result_seen <= 1'b1;
    end
  end

  assign res_valid = fifo_filled & port_rst_n & first_result_seen;
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.source).read()
    if text.count(OUTPUT) != 1:
        sys.exit(f"delay_first_result: the res_valid assignment of {args.source} was not found exactly once")
    open(args.output, "w").write(text.replace(OUTPUT, DELAYED))
    print(f"delay_first_result: {args.output} holds the first result word of {args.source} one cycle longer")
    return 0


if __name__ == "__main__":
    sys.exit(main())
