#!/usr/bin/env python3
"""Copy an RTL file with the reset of one register taken out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines(keepends=True)
    assignment = re.compile(rf"^\s*{re.escape(args.register)}\s*<=\s*[^;]*;\s*$")
    # the assignment taken is the first one that follows a test of rst_n
    for index, line in enumerate(lines):
        if assignment.match(line) and "rst_n" in "".join(lines[max(0, index - 3):index]):
            del lines[index]
            break
    else:
        sys.exit(f"xprop: no reset of {args.register} found in {args.source}")

    open(args.output, "w").write("".join(lines))
    print(f"xprop: {args.output} is {args.source} without the reset of {args.register} (line {index + 1})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
