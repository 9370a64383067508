"""Copy of a netlist with the SI pin of one scan flop, halfway down the file, left open."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    flops = list(re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M))
    if not flops:
        sys.exit(f"cut: {arguments.netlist} has no scan flop")
    flop = flops[len(flops) // 2]
    connections, count = re.subn(r"\.SI\([^)]*\)", ".SI()", flop.group(2))
    if count != 1:
        sys.exit(f"cut: {flop.group(1)} has {count} SI pins")

    start, end = flop.span(2)
    Path(arguments.out).write_text(text[:start] + connections + text[end:])
    print(f"cut: SI of {flop.group(1)} left open")


if __name__ == "__main__":
    main()
