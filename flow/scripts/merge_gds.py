#!/usr/bin/env python3
"""Merges hardened blocks' GDS into a streamed top, in place of the blocks' empty cells."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top", help="the top's GDS, with each block as an empty cell")
    parser.add_argument("--block", nargs="+", required=True, help="GDS of each block, its top cell named as the block")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.top)
    top = layout.top_cell()
    used = {layout.cell(index).name for index in top.called_cells()}

    # A block's cell replaces the empty one, and the kit cells that both files hold stay single
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    blocks = []
    for name in args.block:
        block = db.Layout()
        block.read(name)
        block_name = block.top_cell().name
        if block_name not in used:
            sys.exit(f"merge_gds: the top places no {block_name}")
        if not layout.cell(block_name).is_empty():
            sys.exit(f"merge_gds: {block_name} already has shapes in the top")
        layout.read(name, options)
        blocks.append(block_name)

    if len(layout.top_cells()) != 1:
        sys.exit(f"merge_gds: {len(layout.top_cells())} top cells after the merge")
    renamed = sorted(layout.cell(index).name for index in top.called_cells() if "$" in layout.cell(index).name)
    if renamed:
        sys.exit(f"merge_gds: cells held twice: {', '.join(renamed[:10])}")
    for block_name in blocks:
        if layout.cell(block_name).bbox().empty():
            sys.exit(f"merge_gds: {block_name} is still empty")
    placed = {name: sum(1 for inst in top.each_inst() if inst.cell.name == name) for name in blocks}

    layout.write(args.output)
    print("merge_gds: " + ", ".join(f"{name} x{count}" for name, count in placed.items()) + f" into {top.name}")


if __name__ == "__main__":
    main()
