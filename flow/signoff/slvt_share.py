#!/usr/bin/env python3
"""Share of SLVT standard cells on each level and on the whole block."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def count_cells(text, netlist):
    """Standard cells by threshold voltage; taps, fill and decaps serve no function and are left out."""
    counts = Counter()
    for name, flavor in CELL.findall(text):
        if not name.startswith(PHYSICAL):
            counts[flavor] += 1
    if not counts:
        sys.exit(f"slvt_share: no standard cells in {netlist}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="MODULE=NETLIST for each level, partitions first, the top last")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    texts = {}
    for entry in args.levels:
        name, path = entry.split("=", 1)
        texts[name] = (path, Path(path).read_text())
    top = list(texts)[-1]

    # A partition counts once for each of its instances in the top
    instances = Counter(master for master in INSTANCE.findall(texts[top][1]) if master in texts)
    block = Counter()
    faults = []
    print(f"{'level':<16} {'copies':>6} {'cells':>8} {'SLVT':>8} {'LVT':>8} {'RVT':>8} {'SLVT %':>7}")
    for name, (path, text) in texts.items():
        copies = 1 if name == top else instances[name]
        if not copies:
            faults.append(f"{name} has no instance in {top}")
        counts = count_cells(text, path)
        total = sum(counts.values())
        share = 100 * counts["SL"] / total
        print(f"{name:<16} {copies:>6} {total:>8} {counts['SL']:>8} {counts['L']:>8} {counts['R']:>8} {share:>7.1f}")
        if share > args.limit_pct:
            faults.append(f"{name}: SLVT is {share:.1f}% of cells, over {args.limit_pct:g}%")
        for flavor, count in counts.items():
            block[flavor] += copies * count

    total = sum(block.values())
    share = 100 * block["SL"] / total
    print(f"{'block':<16} {'':>6} {total:>8} {block['SL']:>8} {block['L']:>8} {block['R']:>8} {share:>7.1f}")
    if share > args.limit_pct:
        faults.append(f"block: SLVT is {share:.1f}% of cells, over {args.limit_pct:g}%")

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"slvt_share: {len(faults)} faults")
    print(f"slvt_share: every level within {args.limit_pct:g}% SLVT")


if __name__ == "__main__":
    main()
