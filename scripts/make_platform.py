#!/usr/bin/env python3
"""Copy the ASAP7 platform into the build tree without the withdrawn fakeram_256x128."""

import argparse
import os
import re
import shutil
import sys

WITHDRAWN = "fakeram_256x128"
TEXT_SUFFIXES = (".mk", ".cfg", ".tcl", ".txt", ".json", ".lyt", ".lyp", ".list", ".f")


def drop_from_list(path):
    with open(path, errors="replace") as handle:
        lines = handle.readlines()
    kept = [line for line in lines if WITHDRAWN not in line]
    if len(kept) != len(lines):
        with open(path, "w") as handle:
            handle.writelines(kept)
        return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    if os.path.exists(args.target):
        shutil.rmtree(args.target)
    shutil.copytree(args.source, args.target, symlinks=False)

    removed = []
    edited = []
    for root, _, files in os.walk(args.target):
        for name in files:
            path = os.path.join(root, name)
            if name.startswith(WITHDRAWN):
                os.remove(path)
                removed.append(path)
            elif name.endswith(TEXT_SUFFIXES) and drop_from_list(path):
                edited.append(path)

    # A library or LEF that bundles several macros would still define the shape.
    pattern = re.compile(rb"\b" + WITHDRAWN.encode() + rb"\b")
    for root, _, files in os.walk(args.target):
        for name in files:
            if not name.endswith((".lef", ".lib", ".v", ".sv", ".gds")):
                continue
            with open(os.path.join(root, name), "rb") as handle:
                if pattern.search(handle.read()):
                    sys.exit(f"make_platform: {name} still defines {WITHDRAWN}")

    for path in removed:
        print(f"removed {os.path.relpath(path, args.target)}")
    for path in edited:
        print(f"edited {os.path.relpath(path, args.target)}")
    if not removed:
        sys.exit(f"make_platform: no {WITHDRAWN} file found under {args.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
