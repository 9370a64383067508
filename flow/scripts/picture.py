#!/usr/bin/env python3
"""Floorplan picture of the top from its merged GDS and its DEF, drawn with KLayout."""
import argparse
import re
import sys

import numpy as np
import klayout.db as db
import klayout.lay as lay


class Canvas:
    """RGB picture, y upwards, on which KLayout rasterizes regions with anti-aliasing and draws text."""

    # Region units per pixel
    STEP = 64

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = np.ones((height, width, 3))
        self.advances = {}

    def coverage(self, region):
        if region.is_empty():
            return np.zeros((self.height, self.width))
        areas = region.rasterize(db.Point(0, 0), db.Vector(self.STEP, self.STEP), self.width, self.height)
        return np.flipud(np.array(areas, dtype=float)) / self.STEP ** 2

    def blend(self, weight, colour):
        weight = np.clip(weight, 0.0, 1.0)[..., None]
        self.pixels = self.pixels * (1.0 - weight) + np.asarray(colour, dtype=float) * weight

    def fill(self, region, colour, alpha=1.0):
        self.blend(self.coverage(region) * alpha, colour)

    def outline(self, region, colour, width=1.0, alpha=1.0):
        region = region.merged()
        ring = region - region.sized(-int(width * self.STEP))
        self.fill(ring, colour, alpha)

    def box(self, left, bottom, right, top):
        step = self.STEP
        return db.Region(db.Box(int(left * step), int(bottom * step), int(right * step), int(top * step)))

    def render_text(self, texts, size):
        """Dark pixels of texts (string, x, y, anchor) in the view's own font of that size."""
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("TEXT")
        shapes = cell.shapes(layout.layer(1, 0))
        anchors = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter, "right": db.HAlign.HAlignRight}
        for string, x, y, anchor in texts:
            text = db.DText(string, db.DTrans(db.DVector(x, y)))
            text.halign = anchors[anchor]
            text.valign = db.VAlign.VAlignBottom
            shapes.insert(text)
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-lazy-rendering", "false"), ("default-font-size", str(size))):
            view.set_config(key, value)
        view.show_layout(layout, False)
        view.add_missing_layers()
        view.max_hier()
        layer = view.begin_layers()
        layer.current().fill_color = layer.current().frame_color = 0x000000
        view.zoom_box(db.DBox(0, 0, self.width, self.height))
        raw = view.get_pixels(self.width, self.height).to_bytes()[8:]
        dark = (np.frombuffer(raw, dtype="<u4").reshape(self.height, self.width) & 0xFF) < 128
        # The view marks each text's origin with a dot
        for _, x, y, _ in texts:
            row, column = self.height - 1 - int(y), int(x)
            if 0 <= row < self.height and 0 <= column < self.width:
                dark[row, column] = False
        return dark

    def advance(self, size):
        """Width of one character of the view's fixed-width font."""
        if size not in self.advances:
            ends = [np.nonzero(self.render_text([("M" * count, 4, 4, "left")], size).any(axis=0))[0][-1] for count in (10, 20)]
            self.advances[size] = (ends[1] - ends[0]) / 10
        return self.advances[size]

    def text(self, texts, size, colour):
        self.blend(self.render_text(texts, size).astype(float), colour)

    def save(self, path):
        rgb = np.round(np.clip(self.pixels, 0.0, 1.0) * 255).astype(np.uint32)
        argb = np.uint32(0xFF000000) | (rgb[..., 0] << 16) | (rgb[..., 1] << 8) | rgb[..., 2]
        header = np.array([self.width, self.height], dtype="<u4").tobytes()
        lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes()).write_png(path)


class Frame:
    """Maps layout microns onto canvas pixels."""

    def __init__(self, die, scale, left, bottom):
        self.die = die
        self.scale = scale
        self.left = left
        self.bottom = bottom

    def x(self, microns):
        return self.left + (microns - self.die.left) * self.scale

    def y(self, microns):
        return self.bottom + (microns - self.die.bottom) * self.scale

    def box(self, dbox):
        step = Canvas.STEP
        return db.Box(int(self.x(dbox.left) * step), int(self.y(dbox.bottom) * step),
                      int(self.x(dbox.right) * step), int(self.y(dbox.top) * step))

    def segment(self, start, end, width):
        step = Canvas.STEP
        points = [db.Point(int(self.x(x) * step), int(self.y(y) * step)) for x, y in (start, end)]
        return db.Path(points, int(width * step), int(width * step / 2), int(width * step / 2)).polygon()


def fail(message):
    sys.exit(f"picture: {message}")


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": None, "size": None, "inputs": set(), "outputs": set()}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1]
                elif pin is not None and words[:2] == ["END", pin["name"]]:
                    if pin["use"] not in ("POWER", "GROUND"):
                        if pin["direction"] == "INPUT":
                            macro["inputs"].add(pin["name"])
                        elif pin["direction"] == "OUTPUT":
                            macro["outputs"].add(pin["name"])
                    pin = None
    return macros


def def_statements(path):
    """Yields (section, tokens) for each statement of a DEF."""
    section = None
    tokens = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[:2] == ["END", "DESIGN"]:
                return
            if section is None and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                section = words[0]
                continue
            if section is not None and words[:2] == ["END", section]:
                section = None
                continue
            tokens.extend(words)
            if words[-1] == ";":
                yield section, tokens
                tokens = []
    fail(f"{path} ends before END DESIGN")


def parse_wiring(tokens, special):
    """Segments (layer, width, start, end) of a net's routing, after its first ROUTED."""
    segments = []
    layer = None
    width = 0.0
    last = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
            if token == "SHIELD":
                position += 1
            layer = tokens[position + 1]
            position += 2
            width = 0.0
            if special and position < len(tokens) and re.fullmatch(r"\d+", tokens[position]):
                width = int(tokens[position])
                position += 1
            last = None
            continue
        if token == "(" and layer is not None:
            x_text, y_text = tokens[position + 1], tokens[position + 2]
            close = tokens.index(")", position)
            x = last[0] if x_text == "*" else int(x_text)
            y = last[1] if y_text == "*" else int(y_text)
            if last is not None and (x, y) != last:
                segments.append((layer, width, last, (x, y)))
            last = (x, y)
            position = close + 1
            continue
        if token == "RECT":
            position = tokens.index(")", position) + 1
            continue
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] not in ("SHAPE", "MASK", "STYLE"):
            layer = None
        position += 1
    return segments


def read_def(path, supplies, strap_layers, trunk_layers, clock_port, trunk_rule, macros):
    design = {"supplies": {name: [] for name in supplies}, "blocks": {}}
    masters = {}
    nets = {}
    net_of_pin = {}
    for section, tokens in def_statements(path):
        if section is None:
            if tokens[0] == "DESIGN":
                design["name"] = tokens[1]
            elif tokens[0] == "UNITS":
                design["units"] = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                numbers = [int(token) for token in tokens if re.fullmatch(r"-?\d+", token)]
                if len(numbers) != 4:
                    fail(f"{path}: a DIEAREA of {len(numbers) // 2} points, where a rectangle is drawn")
                design["die"] = numbers
        elif section == "COMPONENTS":
            masters[tokens[1]] = tokens[2]
            if macros.get(tokens[2], {}).get("class") == "BLOCK":
                where = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                design["blocks"][(int(tokens[where + 2]), int(tokens[where + 3]))] = tokens[1]
        elif section == "PINS":
            if tokens[1] == clock_port:
                where = tokens.index("PLACED") if "PLACED" in tokens else tokens.index("FIXED")
                design["clock_port"] = (int(tokens[where + 2]), int(tokens[where + 3]))
        elif section == "SPECIALNETS":
            if tokens[1] in design["supplies"] and "ROUTED" in tokens:
                wiring = parse_wiring(tokens[tokens.index("ROUTED"):], special=True)
                design["supplies"][tokens[1]] += [wire for wire in wiring if wire[0] in strap_layers and wire[1] > 0]
        elif section == "NETS":
            name = tokens[1]
            end = tokens.index("+") if "+" in tokens else len(tokens)
            pins = [(tokens[index + 1], tokens[index + 2]) for index in range(2, end) if tokens[index] == "("]
            rule = tokens[tokens.index("NONDEFAULTRULE") + 1] if "NONDEFAULTRULE" in tokens else None
            nets[name] = {"pins": pins, "rule": rule, "routing": " ".join(tokens[end:])}
            for pin in pins:
                net_of_pin[pin] = name

    for key in ("name", "units", "die"):
        if key not in design:
            fail(f"{path} has no {key.upper()}")
    if "clock_port" not in design:
        fail(f"{path} has no port {clock_port}")
    for supply, straps in design["supplies"].items():
        if not straps:
            fail(f"{path} has no {'/'.join(strap_layers)} straps of {supply}")

    # Clock trunk
    # The walk goes from the port through buffers. Ahead of the first net with the trunk's rule it takes
    # every single-load net (the port's own buffer), and after it the nets with the rule. A buffer on
    # those whose net feeds no further buffer drives the trunk's last wire, to the clock gates.
    def is_buffer(instance):
        macro = macros.get(masters.get(instance))
        return macro is not None and len(macro["inputs"]) == 1 and len(macro["outputs"]) == 1

    port_nets = [name for name, net in nets.items() if ("PIN", clock_port) in net["pins"]]
    if len(port_nets) != 1:
        fail(f"{path}: port {clock_port} is on {len(port_nets)} nets")
    trunk = set(port_nets)
    ahead = [(port_nets[0], True)]
    while ahead:
        name, leading = ahead.pop()
        for instance, pin in nets[name]["pins"]:
            if not is_buffer(instance) or pin not in macros[masters[instance]]["inputs"]:
                continue
            following = net_of_pin.get((instance, next(iter(macros[masters[instance]]["outputs"]))))
            if following is None or following in trunk:
                continue
            loads = [load for load, _ in nets[following]["pins"] if load != instance]
            if nets[following]["rule"] == trunk_rule:
                trunk.add(following)
                ahead.append((following, False))
            elif leading and len(loads) == 1:
                trunk.add(following)
                ahead.append((following, True))
            elif not leading and nets[name]["rule"] == trunk_rule and not any(map(is_buffer, loads)):
                trunk.add(following)
    if not any(nets[name]["rule"] == trunk_rule for name in trunk):
        fail(f"{path}: no net with the rule {trunk_rule} is reached from port {clock_port}")
    design["trunk_nets"] = sorted(trunk)
    design["trunk"] = []
    for name in design["trunk_nets"]:
        design["trunk"] += [wire for wire in parse_wiring(nets[name]["routing"].split(), special=False) if wire[0] in trunk_layers]
    if not any(wire[0] == trunk_layers[0] for wire in design["trunk"]):
        fail(f"{path}: the clock trunk has no wire on {trunk_layers[0]}")
    return design


def placements(layout, top, cell_index, known):
    """Every transformation (in microns) of a cell into the top."""
    if cell_index not in known:
        if cell_index == top.cell_index():
            known[cell_index] = [db.DCplxTrans()]
        else:
            found = []
            for parent in layout.cell(cell_index).each_parent_inst():
                above = placements(layout, top, parent.parent_cell_index(), known)
                for local in parent.child_inst().dcell_inst.each_cplx_trans():
                    found += [outer * local for outer in above]
            known[cell_index] = found
    return known[cell_index]


def footprints(layout, top, names, macros):
    known = {}
    boxes = {}
    for name in names:
        if not layout.has_cell(name):
            continue
        width, height = macros[name]["size"]
        boxes[name] = [trans * db.DBox(0, 0, width, height)
                       for trans in placements(layout, top, layout.cell(name).cell_index(), known)]
    return boxes


def density(canvas, region, block, levels):
    """Share of each block of pixels that the region covers, in a few steps."""
    covered = canvas.coverage(region)
    rows = canvas.height // block * block
    columns = canvas.width // block * block
    means = covered[:rows, :columns].reshape(rows // block, block, columns // block, block).mean(axis=(1, 3))
    means = np.round(means * levels) / levels
    stepped = np.zeros_like(covered)
    stepped[:rows, :columns] = np.repeat(np.repeat(means, block, axis=0), block, axis=1)
    return stepped


def colour(text):
    return tuple(int(text[index:index + 2], 16) / 255 for index in (1, 3, 5))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="the top's merged GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of the cells, the memories and the partition")
    parser.add_argument("--partition", default="atc_bank", help="the partition's cell")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--trunk-rule", default="clock_trunk", help="the non-default rule of the trunk's nets")
    parser.add_argument("--supplies", nargs="+", default=["VDD_SW", "VDD_AON", "VSS"])
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    if len(args.supplies) > 3:
        fail(f"{len(args.supplies)} supplies, where three colours are kept")
    macros = read_lef(args.lef)
    if args.partition not in macros or macros[args.partition]["class"] != "BLOCK":
        fail(f"no LEF gives {args.partition} as a BLOCK")
    design = read_def(args.def_file, args.supplies, ("M8", "M9"), ("M7", "M6"), args.clock_port, args.trunk_rule, macros)
    units = design["units"]

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    if top.name != design["name"]:
        fail(f"{args.gds} has the top cell {top.name}, and {args.def_file} the design {design['name']}")

    # Partitions, memories and cells, by LEF class
    partitions = footprints(layout, top, [args.partition], macros).get(args.partition, [])
    if not partitions:
        fail(f"{args.gds} places no {args.partition}")
    blocks = [name for name, macro in macros.items() if macro["class"] == "BLOCK" and name != args.partition]
    memories = footprints(layout, top, blocks, macros)
    if not memories:
        fail(f"{args.gds} places none of the BLOCK macros {', '.join(blocks)}")
    logic = [name for name, macro in macros.items()
             if macro["class"] and macro["class"].split()[0] == "CORE"
             and macro["class"] not in ("CORE SPACER", "CORE WELLTAP")]
    cells = footprints(layout, top, logic, macros)

    # Spine and strips, between and beside the two rows of partitions
    die = db.DBox(*(value / units for value in design["die"]))
    bottoms = sorted({round(box.bottom, 3) for box in partitions})
    if len(bottoms) != 2:
        fail(f"{len(bottoms)} rows of partitions, where the spine lies between two")
    south = [box for box in partitions if round(box.bottom, 3) == bottoms[0]]
    north = [box for box in partitions if round(box.bottom, 3) == bottoms[1]]
    spine = db.DBox(die.left, max(box.top for box in south), die.right, min(box.bottom for box in north))
    north_strip = db.DBox(die.left, max(box.top for box in north), die.right, die.top)
    south_strip = db.DBox(die.left, die.bottom, die.right, min(box.bottom for box in south))

    # Picture frame
    margin = 12
    scale = (args.width - 2 * margin) / die.width()
    legend_height = 104
    height = int(round(legend_height + die.height() * scale + 56))
    frame = Frame(die, scale, margin, legend_height)
    canvas = Canvas(args.width, height)
    ink = colour("#202020")
    partition_colour = colour("#c6daf2")
    memory_colour = colour("#f6d49a")
    cell_colour = colour("#707070")
    trunk_colour = colour("#b000b5")
    strap_colours = dict(zip(args.supplies, [colour("#d62728"), colour("#139a35"), colour("#1f4fd0")]))

    # Floorplan
    partition_region = db.Region([frame.box(box) for box in partitions])
    canvas.fill(partition_region, partition_colour)
    cell_region = db.Region([frame.box(box) for boxes in cells.values() for box in boxes])
    canvas.blend(density(canvas, cell_region, 4, 6) * 0.6, cell_colour)
    memory_region = db.Region([frame.box(box) for boxes in memories.values() for box in boxes])
    canvas.fill(memory_region, memory_colour, 0.9)
    canvas.outline(memory_region, colour("#b15d00"), 1.5)
    canvas.outline(partition_region, colour("#2b5d9c"), 1.5)

    # Supply straps, thin
    def wires(segments, width):
        return db.Region([frame.segment((start[0] / units, start[1] / units), (end[0] / units, end[1] / units), width)
                          for start, end in segments])

    for supply, straps in design["supplies"].items():
        canvas.fill(wires([(start, end) for _, _, start, end in straps], 1.0), strap_colours[supply], 0.45)

    # Spine, strips and die
    for box in (spine, north_strip, south_strip):
        canvas.outline(db.Region(frame.box(box)), ink, 1.5)
    canvas.outline(db.Region(frame.box(die)), ink, 1.0)

    # Clock trunk, bold on M7 and thinner on M6
    for layer, width in (("M6", 1.6), ("M7", 3.5)):
        canvas.fill(wires([(start, end) for wire_layer, _, start, end in design["trunk"] if wire_layer == layer], width),
                    trunk_colour)
    port_x, port_y = design["clock_port"]
    canvas.fill(wires([((port_x - 1, port_y), (port_x, port_y))], 9.0), trunk_colour)
    port_x, port_y = port_x / units, port_y / units

    # Labels, on a light ground where they cross the drawing
    def ground(texts, size):
        advance = canvas.advance(size)
        for string, x, y, anchor in texts:
            width = advance * len(string)
            left = x - {"left": 0, "centre": width / 2, "right": width}[anchor]
            canvas.fill(canvas.box(left - 3, y + 1, left + width + 3, y + 4 * size + 12), colour("#ffffff"), 0.75)

    partition_labels = []
    for box in partitions:
        name = design["blocks"].get((round(box.left * units), round(box.bottom * units)))
        if name is None:
            fail(f"{args.def_file} places no block at ({box.left}, {box.bottom}), where {args.gds} has {args.partition}")
        y = frame.y(box.bottom) + 6 if box in north else frame.y(box.top) - 22
        partition_labels.append((name, frame.x(box.center().x), y, "centre"))
    ground(partition_labels, 2)
    canvas.text(partition_labels, 2, colour("#123c6e"))
    spine_label = [("spine", frame.x(spine.left) + 6, frame.y(spine.top) - 22, "left")]
    ground(spine_label, 2)
    canvas.text(spine_label, 2, ink)
    canvas.text([("north strip", frame.x(die.left), frame.y(die.top) + 3, "left"),
                 ("south strip", frame.x(die.left), frame.y(die.bottom) - 18, "left")], 2, ink)
    canvas.text([(f"clock in ({args.clock_port})", frame.x(port_x) - 8, frame.y(die.top) + 3, "right")], 2, trunk_colour)
    title = f"{design['name']}: die {die.width():.1f} x {die.height():.1f} um"
    canvas.text([(title, margin, height - 29, "left")], 3, ink)

    # Legend
    sizes = {}
    for name, boxes in memories.items():
        words = re.findall(r"\d+x\d+", name)
        sizes[words[-1] if words else name] = len(boxes)
    cell_count = sum(len(boxes) for boxes in cells.values())
    entries = [
        ("fill", partition_colour, f"{len(partitions)} partitions ({args.partition})"),
        ("fill", memory_colour, "SRAM macros (" + ", ".join(f"{count} of {size}" for size, count in sizes.items()) + ")"),
        ("fill", tuple(1 - 0.6 * (1 - part) for part in cell_colour), f"standard cell density ({cell_count:,} cells)"),
        ("frame", ink, "spine and strips"),
        ("bold", trunk_colour, "clock trunk on M7 (bold) and M6"),
    ] + [("line", strap_colours[supply], f"{supply} straps on M8 and M9") for supply in args.supplies]
    x = margin
    y = legend_height - 44
    legend_texts = []
    advance = canvas.advance(1)
    for kind, swatch_colour, label in entries:
        width = 28 + advance * len(label) + 18
        if x + width > args.width - margin:
            x = margin
            y -= 18
        swatch = canvas.box(x, y, x + 22, y + 11)
        if kind == "fill":
            canvas.fill(swatch, swatch_colour)
            canvas.outline(swatch, ink, 1.0, 0.6)
        elif kind == "frame":
            canvas.outline(swatch, swatch_colour, 1.5)
        else:
            thickness = 3.5 if kind == "bold" else 1.5
            canvas.fill(canvas.box(x, y + 5.5 - thickness / 2, x + 22, y + 5.5 + thickness / 2), swatch_colour)
        legend_texts.append((label, x + 28, y - 3, "left"))
        x += width
    canvas.text(legend_texts, 1, ink)
    canvas.text([(f"Generated by flow/scripts/picture.py from {args.gds} and {args.def_file}", margin, 0, "left")],
                0, colour("#606060"))

    canvas.save(args.output)
    trunk_length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1])
                       for layer, _, start, end in design["trunk"] if layer == "M7") / units
    print(f"picture: {args.output}, {args.width} x {height} px: {len(partitions)} partitions, "
          f"{sum(len(boxes) for boxes in memories.values())} memories, {cell_count} cells, "
          f"{len(design['trunk_nets'])} trunk nets with {trunk_length:.0f} um on M7, "
          + ", ".join(f"{len(straps)} {supply} straps" for supply, straps in design["supplies"].items()))


if __name__ == "__main__":
    main()
