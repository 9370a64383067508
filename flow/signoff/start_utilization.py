#!/usr/bin/env python3
"""Starting utilization of the partition, measured on its floorplan layout."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parents[1]))
sys.path.insert(0, str(Path(__file__).parents[1] / "scripts"))
from check_floorplan import LEFS, read_def  # noqa: E402
from floorplan import ROW_HEIGHT, scan_master  # noqa: E402
from netlist import lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="the floorplan stage's DEF")
    parser.add_argument("--target-pct", type=float, required=True)
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    args = parser.parse_args()

    design = read_def(args.def_file)
    sizes = lef_sizes(LEFS)

    # Standard cells with scan flops; a flop that is not swapped yet counts as its scan twin
    area = 0.0
    cells = 0
    for part in design["components"].values():
        master = part["master"]
        if master.startswith(("fakeram", "TAPCELL")):
            continue
        width, height = sizes[scan_master(master)]
        area += width * height
        cells += 1

    # The rows are the core less the macros and their halos
    free = sum(width * ROW_HEIGHT for _, _, width in design["rows"])
    if not cells or not free:
        sys.exit(f"start_utilization: no cells or no rows in {args.def_file}")
    utilization = 100 * area / free
    print(f"start_utilization: {cells} cells, {area:.1f} um2 over {free:.1f} um2 of rows, "
          f"{utilization:.2f}% against {args.target_pct:g}% +/- {args.tolerance_pct:g}")
    if abs(utilization - args.target_pct) > args.tolerance_pct:
        sys.exit(f"FAIL starting utilization {utilization:.2f}% is off the target {args.target_pct:g}%")


if __name__ == "__main__":
    main()
