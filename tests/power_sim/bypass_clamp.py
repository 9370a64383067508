"""Copy of the top's netlist in which one clamp cell is held open."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--clamp", required=True, help="instance name of the clamp cell")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    cell = re.search(rf"^\s*AND2x2_ASAP7_75t_R\s+{re.escape(chr(92) + arguments.clamp)}\s+\((.*?)\);", text, re.S | re.M)
    if cell is None:
        sys.exit(f"bypass clamp: no clamp cell {arguments.clamp}")
    connections, count = re.subn(r"\.B\([^)]*\)", ".B(1'b1)", cell.group(1))
    if count != 1:
        sys.exit(f"bypass clamp: {arguments.clamp} has {count} enable pins")
    start, end = cell.span(1)
    Path(arguments.out).write_text(text[:start] + connections + text[end:])
    print(f"bypass clamp: {arguments.clamp} held open")


if __name__ == "__main__":
    main()
