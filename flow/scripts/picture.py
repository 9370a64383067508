#!/usr/bin/env python3
"""Layout picture of a level from its GDS, drawn with KLayout."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--depth", type=int, default=1, help="cell levels drawn in full")
    parser.add_argument("--layers", default="20,30,40,50,60",
                        help="GDS layers drawn (datatype 0): the signal metals M2 to M6 by default")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(args.gds, True)
    view.max_hier()
    view.max_hier_levels = args.depth
    view.add_missing_layers()

    # Signal metals only, since the grid above M6 and the cells' own shapes hide the floorplan at this scale
    shown = {int(number) for number in args.layers.split(",")}
    properties = view.begin_layers()
    while not properties.at_end():
        node = properties.current()
        node.visible = node.source_layer in shown and node.source_datatype == 0
        properties.next()
    view.zoom_fit()

    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)


if __name__ == "__main__":
    main()
