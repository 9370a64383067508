#!/usr/bin/env python3
"""Fails a stage whose log shows a constraint that matched nothing."""
import re
import sys
from pathlib import Path

UNMATCHED = re.compile(r"\[WARNING STA-\d+\].* not found")


def main():
    faults = []
    for name in sys.argv[1:]:
        faults += [f"{name}: {line}" for line in Path(name).read_text().splitlines() if UNMATCHED.search(line)]
    if faults:
        print("\n".join(faults[:20]))
        sys.exit(f"check_log: {len(faults)} constraints match nothing")


if __name__ == "__main__":
    main()
