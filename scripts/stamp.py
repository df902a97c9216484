#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp", help="file that holds the hash of the inputs")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that the stage reads, such as tool versions")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")
    for path in args.inputs:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: {path} is missing")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    line = digest.hexdigest() + "\n"

    # Rewrite the stamp only when the hash moves, so that make sees a new date
    # on it exactly when the content of an input has changed.
    old = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as stamp:
            old = stamp.read()
    if old != line:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as stamp:
            stamp.write(line)


if __name__ == "__main__":
    main()
