#!/usr/bin/env python3
"""Content stamp of a stage's inputs: rewritten only when a file or setting changes."""
import argparse
import hashlib
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--setting", action="append", default=[], help="a value that the stage depends on")
    args = parser.parse_args()

    digest = hashlib.sha256()
    for setting in args.setting:
        digest.update(f"setting {setting}\n".encode())
    for name in args.inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        digest.update(f"file {name} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())

    stamp = Path(args.stamp)
    line = digest.hexdigest() + "\n"
    if not stamp.is_file() or stamp.read_text() != line:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(line)


if __name__ == "__main__":
    main()
