#!/usr/bin/env python3
"""Run a flow stage only when the content of its inputs has changed.

The stamp file holds the SHA-256 of the command line and of every input
(files, or whole folders). A stage whose stamp matches and whose outputs all
exist is skipped, whatever the file dates say.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest_path(path, hasher):
    if os.path.isdir(path):
        for root, dirs, files in os.walk(path):
            dirs.sort()
            for name in sorted(files):
                digest_path(os.path.join(root, name), hasher)
        return
    hasher.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)


def stage_digest(command, inputs):
    hasher = hashlib.sha256()
    hasher.update(" ".join(command).encode() + b"\0")
    for path in inputs:
        if not os.path.exists(path):
            sys.exit(f"stage: missing input {path}")
        digest_path(path, hasher)
    return hasher.hexdigest()


def main():
    argv = sys.argv[1:]
    if "--" not in argv:
        sys.exit("usage: stage.py STAMP [--inputs FILE...] [--outputs FILE...] -- COMMAND...")
    split = argv.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command after --")

    digest = stage_digest(command, args.inputs)
    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().strip() == digest:
                print(f"stage: {args.stamp} is up to date")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(" ".join(command), shell=True)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage: command did not write {' '.join(missing)}")
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(digest + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
