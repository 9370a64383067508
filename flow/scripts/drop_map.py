#!/usr/bin/env python3
"""Map of one rail's static IR drop from a sign-off run, drawn over the die with KLayout."""
import argparse
import csv
import json
import math
import os
import sys

import numpy as np
import klayout.db as db

from picture import Canvas, Frame, colour, read_lef

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# Low drop blue, high drop red
SCALE = [(0.0, "#2c4ea3"), (0.25, "#3a9bd9"), (0.5, "#8fd16a"), (0.75, "#f6b93b"), (1.0, "#c8221b")]


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names, points = [], []
    with open(path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path} starts with {header}, where the columns {','.join(HEADER)} are read")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path} line {number} has {len(row)} fields: {','.join(row)}")
            try:
                values = [float(field) for field in row[3:]]
            except ValueError:
                fail(f"{path} line {number} is not a point and a voltage: {','.join(row)}")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number} holds a value that is not finite: {','.join(row)}")
            names.append(row[0])
            points.append(values)
    if not points:
        fail(f"{path} holds no points")
    return names, np.array(points)


def read_supply(path):
    """The design's name, and the supply in mV as the run's own drop in mV over its drop in percent."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as report:
            report = json.load(report)
        name = str(report["name"])
        figures = report["figures"]
        millivolts = float(figures["ir_drop_mv"])
        percent = float(figures["ir_drop_pct"])
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} gives no IR drop in mV and in percent ({error})")
    if not (millivolts > 0 and percent > 0):
        fail(f"{path} gives a drop of {millivolts} mV and {percent} %, from which no supply follows")
    return name, 100 * millivolts / percent


def read_floorplan(path, macros):
    """Die box and the placed BLOCK macros (name, box) from a DEF, in microns."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    units = die = None
    blocks = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if words[:1] == ["UNITS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4 or units is None:
                    fail(f"{path}: a DIEAREA that is not a rectangle in known units")
                die = db.DBox(*(number / units for number in numbers))
                if not macros:
                    break
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif words[:1] == ["-"] and len(words) > 2 and macros.get(words[2], {}).get("class") == "BLOCK":
                where = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                x, y = int(words[where + 2]) / units, int(words[where + 3]) / units
                width, height = macros[words[2]]["size"]
                if words[where + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                blocks.append((words[1], db.DBox(x, y, x + width, y + height)))
    if die is None:
        fail(f"{path} has no DIEAREA")
    return die, blocks


def scale_colours(shares):
    shares = np.clip(shares, 0.0, 1.0)
    stops = [stop for stop, _ in SCALE]
    channels = [[colour(code)[channel] for _, code in SCALE] for channel in range(3)]
    return np.stack([np.interp(shares, stops, channel) for channel in channels], axis=-1)


def tick_step(value, length, spacing):
    """The smallest step of 1, 2, 2.5 or 5 times a power of ten whose ticks lie spacing pixels apart
    on a scale of that length up to value."""
    magnitude = 10 ** math.floor(math.log10(value))
    for step in (0.1, 0.2, 0.25, 0.5, 1, 2, 2.5, 5, 10):
        if step * magnitude / value * length >= spacing:
            return step * magnitude
    return 10 * magnitude


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the run's ir folder")
    parser.add_argument("--net", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", help="the run's report.json, by default beside the ir folder")
    parser.add_argument("--def", dest="def_file", help="the run's DEF, by default layout/final.def of the run")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF of the blocks whose outlines are drawn")
    parser.add_argument("--width", type=int, default=1000)
    args = parser.parse_args()

    run = os.path.dirname(os.path.normpath(args.ir))
    voltage_file = os.path.join(args.ir, f"{args.net}.voltage.csv")
    report_file = args.report or os.path.join(run, "report.json")
    def_file = args.def_file or os.path.join(run, "layout", "final.def")
    names, points = read_voltages(voltage_file)
    design, supply = read_supply(report_file)
    die, blocks = read_floorplan(def_file, read_lef(args.lef))

    outside = ~((points[:, 0] >= die.left) & (points[:, 0] <= die.right) & (points[:, 1] >= die.bottom) & (points[:, 1] <= die.top))
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"{voltage_file} has {outside.sum()} points outside the die of {def_file}, "
             f"such as {names[first]} at ({points[first, 0]}, {points[first, 1]})")

    millivolts = 1000 * points[:, 2]
    if millivolts.max() > supply + 0.5:
        fail(f"{voltage_file} reaches {millivolts.max():.1f} mV, above the supply of {supply:.1f} mV")
    drops = supply - millivolts
    worst = int(np.argmax(drops))

    # Picture frame
    margin = 12
    scale = (args.width - 2 * margin) / die.width()
    legend_height = 96
    height = int(round(legend_height + die.height() * scale + 58))
    frame = Frame(die, scale, margin, legend_height)
    bar_left, bar_right, bar_bottom = margin + 150, args.width - margin - 230, legend_height - 52
    span = bar_right - bar_left
    step = tick_step(max(drops[worst], 0.01), span, 60)
    # A worst drop within 1% of a step above a tick ends the scale at that tick
    top = max(math.ceil(drops[worst] / step - 0.01), 1) * step
    canvas = Canvas(args.width, height)
    ink = colour("#202020")
    canvas.fill(db.Region(frame.box(die)), colour("#e8e8e8"))

    # Drop, the worst point of each bin where points are dense, or each point as a square
    shares = drops / top
    sparse = len(drops) <= 200
    if not sparse:
        size = max(3, int(round(1.5 * scale)))
        columns = np.floor(np.array([frame.x(x) for x in points[:, 0]]) / size).astype(int)
        rows = np.floor((height - np.array([frame.y(y) for y in points[:, 1]])) / size).astype(int)
        worst_share = np.full((height // size + 1, args.width // size + 1), -1.0)
        np.maximum.at(worst_share, (rows, columns), shares)
        covered = worst_share >= 0
        pixels = np.repeat(np.repeat(worst_share, size, axis=0), size, axis=1)[:height, :args.width]
        mask = np.repeat(np.repeat(covered, size, axis=0), size, axis=1)[:height, :args.width]
        canvas.pixels[mask] = scale_colours(pixels[mask])
    for name, box in blocks:
        canvas.outline(db.Region(frame.box(box)), colour("#7a7a7a"), 1.0)
    canvas.outline(db.Region(frame.box(die)), ink, 1.0)
    if sparse:
        labels = []
        for name, (x, y, _), share, drop in zip(names, points, shares, drops):
            square = canvas.box(frame.x(x) - 8, frame.y(y) - 8, frame.x(x) + 8, frame.y(y) + 8)
            canvas.fill(square, scale_colours(np.array(share)))
            canvas.outline(square, ink, 1.0)
            labels.append((f"{name}: {drop:.2f} mV", frame.x(x), frame.y(y) + 12, "centre"))
        canvas.text(labels, 1, ink)

    # Worst point
    worst_x, worst_y = frame.x(points[worst, 0]), frame.y(points[worst, 1])
    ring = db.Region(db.Polygon.ellipse(db.Box(int((worst_x - 11) * Canvas.STEP), int((worst_y - 11) * Canvas.STEP),
                                                int((worst_x + 11) * Canvas.STEP), int((worst_y + 11) * Canvas.STEP)), 64))
    canvas.outline(ring, colour("#000000"), 2.5)

    # Colour scale, in mV above and in percent of the supply below
    ramp = scale_colours(np.linspace(0, 1, int(span)))
    canvas.pixels[height - bar_bottom - 14:height - bar_bottom, int(bar_left):int(bar_left) + len(ramp)] = ramp
    canvas.outline(canvas.box(bar_left, bar_bottom, bar_left + len(ramp), bar_bottom + 14), ink, 1.0)
    ticks_above, ticks_below = [], []
    for index in range(int(round(top / step)) + 1):
        value = index * step
        x = bar_left + span * value / top
        canvas.fill(canvas.box(x - 0.5, bar_bottom + 14, x + 0.5, bar_bottom + 19), ink)
        ticks_above.append((f"{value:g}", x, bar_bottom + 17, "centre"))
    percent_top = 100 * top / supply
    percent_step = tick_step(percent_top, span, 60)
    for index in range(int(math.floor(percent_top / percent_step + 1e-9)) + 1):
        value = index * percent_step
        x = bar_left + span * value / percent_top
        canvas.fill(canvas.box(x - 0.5, bar_bottom - 5, x + 0.5, bar_bottom), ink)
        ticks_below.append((f"{value:g}", x, bar_bottom - 21, "centre"))
    canvas.text(ticks_above + ticks_below + [
        ("drop, mV", bar_left - 10, bar_bottom + 5, "right"),
        (f"% of {supply:.0f} mV", bar_left - 10, bar_bottom - 15, "right"),
    ], 1, ink)

    # Titles
    title = (f"{design} {args.net}: static IR drop, worst {drops[worst]:.2f} mV "
             f"({100 * drops[worst] / supply:.2f} % of {supply:.0f} mV), ringed")
    detail = (f"at {names[worst]} ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}) um; "
              f"{len(drops):,} points, mean drop {drops.mean():.2f} mV")
    if not sparse:
        canvas.text([(f"each {size / scale:.1f} um square", bar_right + 24, bar_bottom + 5, "left"),
                     ("shows its worst point", bar_right + 24, bar_bottom - 11, "left")], 1, ink)
    canvas.text([(title, margin, height - 27, "left")], 2, ink)
    canvas.text([(detail, margin, height - 44, "left")], 1, ink)
    canvas.text([(f"Generated by flow/scripts/drop_map.py from {voltage_file} and {report_file}",
                  margin, 0, "left")], 0, colour("#606060"))

    canvas.save(args.output)
    print(f"drop_map: {args.output}: {args.net} worst {drops[worst]:.2f} mV ({100 * drops[worst] / supply:.3f} %) "
          f"at {names[worst]}, {len(drops)} points, supply {supply:.1f} mV")


if __name__ == "__main__":
    main()
