#!/usr/bin/env python3
"""GDS of a routed block: its DEF's wires and pins, with the kit's cell layouts placed as instances."""
import argparse
import sys
from pathlib import Path

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells' and macros'")
    parser.add_argument("--cells", nargs="+", required=True, help="GDS files with the cells' layouts")
    parser.add_argument("--black-box", nargs="*", default=[], help="macros that have no layout in the kit")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # The technology's LEF paths count from the DEF's folder, so the LEF files are named here in full.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(name).resolve()) for name in args.lef]
    config.read_lef_with_def = False

    # Cells come from their GDS only, never from LEF geometry, and a cell that no GDS holds stays empty
    config.macro_resolution_mode = 2
    config.macro_layout_files = [str(Path(name).resolve()) for name in args.cells]
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Every placed master has a layout, except the named black boxes
    used = {layout.cell(index).name for index in top.called_cells()}
    empty = sorted(name for name in used
                   if layout.cell(name).is_empty() and layout.cell(name).is_leaf() and name not in args.black_box)
    masters = {name for name in used if "_ASAP7_75t_" in name or name in args.black_box}
    missing = sorted(name for name in empty if name in masters)
    if missing:
        sys.exit(f"stream: no layout for {', '.join(missing[:10])}")
    boxes = [name for name in args.black_box if name in used and not layout.cell(name).is_empty()]
    if boxes:
        sys.exit(f"stream: black boxes {', '.join(boxes)} have shapes")

    layout.write(args.output)
    print(f"stream: {args.output}, top cell {top.name}, {len(masters)} masters, "
          f"black boxes {' '.join(sorted(set(args.black_box) & used)) or 'none'}")


if __name__ == "__main__":
    main()
