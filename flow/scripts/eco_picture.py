#!/usr/bin/env python3
"""Picture of the cells that an ECO added to and removed from the routed top, drawn with KLayout."""
import argparse
import json
import os
import re
import sys

import klayout.db as db

from picture import Canvas, Frame, colour, def_statements, density, read_lef

FILL = re.compile(r"FILLER|DECAP|TAPCELL")
REGISTER = re.compile(r"SDFH")
TURNED = ("E", "W", "FE", "FW")


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_components(path):
    """Name, units, die and components (master and placement) of a DEF, up to its pins."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    design = {"components": {}}
    for section, tokens in def_statements(path):
        if section == "COMPONENTS":
            # A section's END line has no semicolon, so it can lead the first component's tokens
            tokens = tokens[tokens.index("-"):]
            where = next((index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED")), None)
            placement = None
            if where is not None:
                placement = (int(tokens[where + 2]), int(tokens[where + 3]), tokens[where + 5])
            design["components"][tokens[1].replace("\\", "")] = (tokens[2], placement)
        elif section is not None:
            break
        elif tokens[0] == "DESIGN":
            design["name"] = tokens[1]
        elif tokens[0] == "UNITS":
            design["units"] = int(tokens[3])
        elif tokens[0] == "DIEAREA":
            numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
            if len(numbers) != 4:
                fail(f"{path}: a DIEAREA of {len(numbers) // 2} points, where a rectangle is drawn")
            design["die"] = tuple(numbers)
    for key in ("name", "units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    if not design["components"]:
        fail(f"{path} has no COMPONENTS")
    return design


def read_diff(path):
    """Names that the netlist difference gives to its new cells and registers."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as text:
            diff = json.load(text)
        return {"eco_" + cell["name"] for cell in diff["cells"]} | {register["name"] for register in diff["registers"]}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is not a netlist difference ({error})")


def footprint(design, name, macros):
    """Box of a placed component, in microns."""
    master, placement = design["components"][name]
    if master not in macros or macros[master]["size"] is None:
        fail(f"no LEF gives the size of {master} ({name})")
    if placement is None:
        fail(f"{name} ({master}) is not placed")
    width, height = macros[master]["size"]
    x, y, orientation = placement
    if orientation in TURNED:
        width, height = height, width
    units = design["units"]
    return db.DBox(x / units, y / units, x / units + width, y / units + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the routed DEF that the ECO started from")
    parser.add_argument("--eco", required=True, help="the routed DEF after the ECO")
    parser.add_argument("--diff", required=True, help="the ECO's netlist difference (JSON)")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells and the partition")
    parser.add_argument("--partition", default="atc_bank", help="the partition's cell")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    for path in args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    macros = read_lef(args.lef)
    if args.partition not in macros or macros[args.partition]["class"] != "BLOCK":
        fail(f"no LEF gives {args.partition} as a BLOCK")
    start = read_components(args.start)
    eco = read_components(args.eco)
    listed = read_diff(args.diff)
    for key in ("name", "units", "die"):
        if start[key] != eco[key]:
            fail(f"{args.start} and {args.eco} differ in {key.upper()} ({start[key]} and {eco[key]})")

    # Added and removed cells, fill aside
    def logic(design, names):
        return sorted(name for name in names if not FILL.match(design["components"][name][0]))

    added = logic(eco, eco["components"].keys() - start["components"].keys())
    removed = logic(start, start["components"].keys() - eco["components"].keys())
    if not added:
        fail(f"{args.eco} adds no cell to {args.start}")
    groups = {"registers": [], "gates": [], "buffers": [], "removed": []}
    for name in added:
        if REGISTER.match(eco["components"][name][0]):
            groups["registers"].append(footprint(eco, name, macros))
        elif name in listed:
            groups["gates"].append(footprint(eco, name, macros))
        else:
            groups["buffers"].append(footprint(eco, name, macros))
    groups["removed"] = [footprint(start, name, macros) for name in removed]
    unplaced = sorted(listed - set(added))
    if unplaced:
        print(f"eco_picture: {len(unplaced)} cells of {args.diff} are not new in {args.eco}: {', '.join(unplaced[:5])}")

    partitions = [footprint(eco, name, macros) for name, (master, _) in sorted(eco["components"].items())
                  if master == args.partition]
    if not partitions:
        fail(f"{args.eco} places no {args.partition}")
    labels = [name for name, (master, _) in sorted(eco["components"].items()) if master == args.partition]
    cells = [footprint(eco, name, macros) for name, (master, _) in eco["components"].items()
             if master != args.partition and not FILL.match(master)]

    # Picture frame
    units = eco["units"]
    die = db.DBox(*(value / units for value in eco["die"]))
    margin = 12
    scale = (args.width - 2 * margin) / die.width()
    legend_height = 84
    height = int(round(legend_height + die.height() * scale + 44))
    frame = Frame(die, scale, margin, legend_height)
    canvas = Canvas(args.width, height)
    ink = colour("#202020")
    partition_colour = colour("#2b5d9c")
    cell_colour = colour("#9a9a9a")
    marker_colours = {
        "registers": colour("#1f5fd0"),
        "gates": colour("#e07b00"),
        "buffers": colour("#2a9d3a"),
        "removed": colour("#d01c1c"),
    }

    # Placement density, partitions and die
    cell_region = db.Region([frame.box(box) for box in cells])
    canvas.blend(density(canvas, cell_region, 4, 6) * 0.35, cell_colour)
    partition_region = db.Region([frame.box(box) for box in partitions])
    canvas.fill(partition_region, colour("#dce8f6"), 0.5)
    canvas.outline(partition_region, partition_colour, 1.5)
    canvas.outline(db.Region(frame.box(die)), ink, 1.0)
    canvas.text([(name, round(frame.x(box.center().x)), round(frame.y(box.center().y)) - 8, "centre")
                 for name, box in zip(labels, partitions)], 1, partition_colour)

    # Markers, a few pixels wide whatever the cell's size
    def markers(boxes, half):
        return [canvas.box(frame.x(box.center().x) - half, frame.y(box.center().y) - half,
                           frame.x(box.center().x) + half, frame.y(box.center().y) + half) for box in boxes]

    def darker(shade):
        return tuple(0.55 * part for part in shade)

    for group in ("buffers", "gates", "registers"):
        squares = markers(groups[group], 4)
        region = db.Region()
        for square in squares:
            region += square
        canvas.fill(region, marker_colours[group])
        rings = db.Region()
        for square in squares:
            rings += square - square.sized(-canvas.STEP)
        canvas.fill(rings, darker(marker_colours[group]))

    # Removed cells as open squares, so that a new cell in the same place stays visible
    rings = db.Region()
    for square in markers(groups["removed"], 7):
        rings += square - square.sized(-int(2.5 * canvas.STEP))
    canvas.fill(rings, marker_colours["removed"])

    title = (f"{eco['name']}: ECO cells on the routed top, die {die.width():.1f} x {die.height():.1f} um, "
             f"{len(added)} added and {len(removed)} removed")
    canvas.text([(title, margin, height - 29, "left")], 2, ink)

    # Legend
    count = len(cells)
    entries = [
        ("frame", partition_colour, f"{len(partitions)} partitions ({args.partition})"),
        ("fill", tuple(1 - 0.35 * (1 - part) for part in cell_colour), f"cell density ({count:,} cells)"),
        ("square", marker_colours["registers"], f"{len(groups['registers'])} new registers"),
        ("square", marker_colours["gates"], f"{len(groups['gates'])} new gates"),
        ("square", marker_colours["buffers"], f"{len(groups['buffers'])} repair buffers"),
        ("ring", marker_colours["removed"], f"{len(groups['removed'])} removed cells"),
    ]
    advance = canvas.advance(1)
    x = margin
    y = legend_height - 40
    legend_texts = []
    for kind, swatch_colour, label in entries:
        width = 28 + advance * len(label) + 18
        if x + width > args.width - margin:
            x = margin
            y -= 18
        if kind == "frame":
            canvas.outline(canvas.box(x, y, x + 22, y + 11), swatch_colour, 1.5)
        elif kind == "fill":
            canvas.fill(canvas.box(x, y, x + 22, y + 11), swatch_colour)
            canvas.outline(canvas.box(x, y, x + 22, y + 11), ink, 1.0, 0.6)
        elif kind == "square":
            canvas.fill(canvas.box(x + 7, y + 1.5, x + 15, y + 9.5), swatch_colour)
            canvas.outline(canvas.box(x + 7, y + 1.5, x + 15, y + 9.5), darker(swatch_colour), 1.0)
        else:
            canvas.outline(canvas.box(x + 4, y - 1.5, x + 18, y + 12.5), swatch_colour, 2.5)
        legend_texts.append((label, x + 28, y - 3, "left"))
        x += width
    canvas.text(legend_texts, 1, ink)
    canvas.text([(f"Generated by flow/scripts/eco_picture.py from {args.start} and {args.eco}", margin, 0, "left")],
                0, colour("#606060"))

    canvas.save(args.output)
    print(f"eco_picture: {args.output}, {args.width} x {height} px: {len(groups['registers'])} registers, "
          f"{len(groups['gates'])} gates and {len(groups['buffers'])} repair buffers added, "
          f"{len(groups['removed'])} cells removed, {len(partitions)} partitions")


if __name__ == "__main__":
    main()
