#!/usr/bin/env python3
"""Fails when a level's global route, before detailed routing, left any overflow."""
import argparse
import re
import sys

ENTRY = re.compile(r"^violation type: (\w+) congestion$")
FIGURE = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the congestion report of the last global route ahead of detailed routing")
    args = parser.parse_args()

    try:
        lines = open(args.report).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL cannot check: {error}")

    entries = 0
    tracks = {}
    for number, line in enumerate(lines, 1):
        entry = ENTRY.match(line)
        if entry:
            entries += 1
            kind = entry.group(1)
            continue
        figure = FIGURE.search(line)
        if figure:
            if not entries:
                sys.exit(f"FAIL cannot check: {args.report} line {number} has a figure outside an entry")
            tracks[kind] = tracks.get(kind, 0) + int(figure.group(3))
    if entries != sum(1 for line in lines if FIGURE.search(line)):
        sys.exit(f"FAIL cannot check: {args.report} has entries without a congestion figure")

    overflow = sum(tracks.values())
    if overflow:
        detail = ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(tracks.items()))
        print(f"FAIL global routing left an overflow of {overflow} tracks ({detail}) in {args.report}")
        sys.exit(1)
    print(f"route_overflow: no overflow in {args.report}")


if __name__ == "__main__":
    main()
