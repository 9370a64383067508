#!/usr/bin/env python3
"""Clock insertion delay and skew of clk over the registers and memories of both levels."""
import argparse
import re
import sys
from pathlib import Path


def read_latencies(path):
    """Rows of pin, cell, early and late arrival in ps, as flat_timing.tcl writes them."""
    rows = []
    for line in Path(path).read_text().splitlines():
        pin, cell, early, late = line.split()
        rows.append((pin, cell, float(early), float(late)))
    if not rows:
        sys.exit(f"clock_tree: {path} holds no clock pins")
    return rows


def group(pin, cell):
    if cell.startswith("fakeram"):
        return "memories"
    return "partition registers" if re.match(r"u_bank\d+/", pin) else "top registers"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("latencies", nargs="+", help="CORNER=FILE from flat timing in the functional mode")
    parser.add_argument("--insertion-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--banks", type=int, default=8)
    args = parser.parse_args()

    faults = []
    for entry in args.latencies:
        corner, path = entry.split("=", 1)
        rows = read_latencies(path)

        # Each partition copy must be clocked
        banks = {match.group(0) for pin, _, _, _ in rows if (match := re.match(r"u_bank\d+", pin))}
        if len(banks) != args.banks:
            faults.append(f"{corner}: clock reaches {len(banks)} partitions, not {args.banks}")

        # Late arrival of the rising edge, by group and over all
        groups = {}
        for pin, cell, _, late in rows:
            groups.setdefault(group(pin, cell), []).append((late, pin))
        groups["all"] = [(late, pin) for pin, _, _, late in rows]
        print(f"{corner}: {'group':<20} {'pins':>6} {'min ps':>8} {'max ps':>8} {'skew ps':>8}")
        for name, values in groups.items():
            low, high = min(values), max(values)
            print(f"{corner}: {name:<20} {len(values):>6} {low[0]:>8.1f} {high[0]:>8.1f} {high[0] - low[0]:>8.1f}")

        low, high = min(groups["all"]), max(groups["all"])
        print(f"{corner}: earliest {low[1]}, latest {high[1]}")
        if high[0] > args.insertion_ps:
            faults.append(f"{corner}: insertion delay {high[0]:.1f} ps at {high[1]} is over {args.insertion_ps:g} ps")
        if high[0] - low[0] > args.skew_ps:
            faults.append(f"{corner}: skew {high[0] - low[0]:.1f} ps is over {args.skew_ps:g} ps")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"clock_tree: {len(faults)} faults")
    print(f"clock_tree: insertion within {args.insertion_ps:g} ps and skew within {args.skew_ps:g} ps")


if __name__ == "__main__":
    main()
