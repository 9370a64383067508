#!/usr/bin/env python3
"""Cells of each purpose at every layout stage of one level, from the stages' DEFs."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict
from itertools import dropwhile
from pathlib import Path

PURPOSES = [
    ("logic", "logic from synthesis"),
    ("clock_tree", "clock tree buffers and gates"),
    ("setup_repair", "setup repair"),
    ("placement_repair", "repair in timing-driven placement"),
    ("design_repair", "slew, capacitance and fanout repair"),
    ("port_buffers", "port buffers"),
    ("scan_lockup", "scan lock-up latches"),
    ("tie_cells", "tie cells"),
    ("hold_functional", "hold buffers, functional endpoints"),
    ("hold_boundary", "hold buffers, boundary endpoints"),
    ("hold_scan", "hold buffers, scan endpoints"),
    ("hold_strip", "hold buffers, endpoints in the strips"),
    ("hold_open", "hold buffers that reach no endpoint"),
    ("unclassified", "unclassified"),
]
LISTED = [
    ("taps", "tap and end cells"),
    ("fill", "fill cells"),
    ("decap", "decap cells"),
    ("blocks", "partitions and memories"),
]
LABELS = dict(PURPOSES + LISTED)
LISTED_KEYS = {key for key, _ in LISTED}
HOLD_GROUPS = ["boundary", "scan", "strip", "functional"]
UNCLASSIFIED_LIMIT = 0.005

# Names of the cells that layout commands insert (SOURCE TIMING in the DEF), each rule with what shows it
# repair_timing -hold, the hold passes of setup repair and of the repair on extracted wires
HOLD = re.compile(r"hold\d+$")
# buffer_ports: numbered first in both place.def files, as many as the buffers that place.log counts
PORT_BUFFER = re.compile(r"(input|output)\d+$")
LOCKUP = re.compile(r"scan_lockup_\d+$")
INSERTED = [
    (HOLD, "hold"),
    # clock_tree_synthesis: clkbuf_0_clk, clkbuf_leaf_*, clkbuf_1_0__f_* in both levels' cts.def
    (re.compile(r"clkbuf_\w+$"), "clock_tree"),
    # insert_buffer -buffer_name in flow/top/cts.tcl: the trunk, branch and tap buffers in the top's cts.def
    (re.compile(r"clock_(trunk|bank_branch|bank_tap)\d+$"), "clock_tree"),
    # insert_buffer -buffer_name in flow/top/eco.tcl: the buffers ahead of the clock pins of early port
    # registers and of registers still short of setup
    (re.compile(r"(port|late)_clock\d+$"), "clock_tree"),
    # insert_buffer -buffer_name in flow/top/cts.tcl and eco.tcl: input-enabled clock gates' subtrees and the buffers ahead of them
    (re.compile(r"gate_(clock|root|leaf)\d+$"), "clock_tree"),
    (PORT_BUFFER, "port_buffers"),
    # the top's scan stitch (flow/top/scan_stitch.tcl): a latch on each link between two clock gates
    (LOCKUP, "scan_lockup"),
    # repair_design: load_slew, max_length in place.def and cts.def; max_cap, wire in earlier top layouts
    (re.compile(r"(load_slew|max_length|max_cap|wire)\d+$"), "design_repair"),
    # repair_timing -setup rebuilding logic: none in the bank's place.def, whose stage runs none
    (re.compile(r"remap\d+$"), "setup_repair"),
]
# rebuffer: global_placement -timing_driven (1,213 in the bank's place.def, no repair_timing) and repair_timing -setup
REBUFFER = re.compile(r"rebuffer(\d+)$")
DESIGN_REPAIR_NUMBER = re.compile(r"(?:load_slew|max_length|max_cap|wire)(\d+)$")
# Tie copies of repair_design (9 in the top's place.log, 55 in the bank's) take their load's name
TIE_MASTER = re.compile(r"TIE(HI|LO)")
# tapcell and filler_placement: TAP_TAPCELL_ROW_*, PHY_EDGE_ROW_* and FILLER_* in the DEFs
PHYSICAL_MASTERS = [(re.compile("TAPCELL"), "taps"), (re.compile("FILLER"), "fill"), (re.compile("DECAP"), "decap")]
CLOCK_GATE_MASTER = re.compile(r"ICG")
BUFFER_MASTER = re.compile(r"(BUF|HB)")
VT_SUFFIX = re.compile(r"_(R|L|SL)$")
SCAN_PINS = {"SI", "SE"}


class InputError(Exception):
    pass


# LEF: class, size and pins of every master
def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error.strerror}")
        master = pin = None
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": "", "size": (0, 0), "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].rstrip(";")
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] in master["pins"]:
                    pin = None
                elif pin is None and words[1] in masters:
                    master = None
    if not masters:
        raise InputError("no MACRO in the LEF files given")
    for master in masters.values():
        pins = master["pins"]
        signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        master["outputs"] = [name for name, pin in signal.items() if pin["direction"] == "OUTPUT"]
        master["inputs"] = [name for name, pin in signal.items() if pin["direction"] == "INPUT"]
        master["clock_pins"] = {name for name, pin in signal.items() if pin["use"] == "CLOCK"}
        master["block"] = master["class"] == "BLOCK"
        if master["block"]:
            master["clock_pins"] |= {name for name in signal if name.lower() in ("clk", "clock")}
        master["sequential"] = bool(master["clock_pins"]) and not master["block"]
        master["buffer"] = not master["sequential"] and not master["block"] and (
            len(master["inputs"]) == 1 and len(master["outputs"]) == 1)
    return masters


# DEF: rows, components, ports and the pins of every net, wiring skipped
class Design:
    def __init__(self, path):
        self.path = Path(path)
        self.stage = self.path.stem
        self.name = ""
        self.dbu = 0
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}


def read_def(path):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    section = None
    declared = {}
    statement = []
    net_open = False
    with handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS") and len(words) >= 2:
                    if words[0] in declared:
                        raise InputError(f"{path}:{number}: a second {words[0]} section")
                    section = words[0]
                    try:
                        declared[section] = int(words[1])
                    except ValueError:
                        raise InputError(f"{path}:{number}: cannot read the count of {section}")
                    statement = []
                elif words[0] == "DESIGN" and len(words) >= 2:
                    design.name = words[1]
                elif words[0] == "UNITS" and len(words) >= 4:
                    design.dbu = int(words[3])
                elif words[0] == "ROW":
                    if len(words) < 6:
                        raise InputError(f"{path}:{number}: cannot read {stripped}")
                    design.rows.append((int(words[3]), int(words[4])))
                continue
            if stripped.startswith("END "):
                if stripped.split()[1] != section or statement or net_open:
                    raise InputError(f"{path}:{number}: {stripped} before the last entry of {section} ended")
                section = None
                continue
            if section == "SPECIALNETS":
                continue

            # Nets: the pins come first, then options and wiring up to the ';'
            if section == "NETS":
                if net_open:
                    if stripped.startswith("- "):
                        raise InputError(f"{path}:{number}: the net before has no closing ';'")
                    net_open = not stripped.endswith(";")
                    continue
                if not statement and not stripped.startswith("- "):
                    raise InputError(f"{path}:{number}: expected a net, read: {stripped[:80]}")
                statement.append(stripped)
                head = " ".join(statement)
                cut = head.find(" + ")
                ended = head.endswith(";")
                if cut < 0 and not ended:
                    continue
                words = head[: cut if cut >= 0 else len(head) - 1].split()
                name = words[1]
                rest = words[2:]
                pins = []
                if len(rest) % 4:
                    raise InputError(f"{path}:{number}: cannot read the pins of net {name}")
                for index in range(0, len(rest), 4):
                    opening, inst, pin, closing = rest[index : index + 4]
                    if opening != "(" or closing != ")":
                        raise InputError(f"{path}:{number}: cannot read the pins of net {name}")
                    pins.append((None if inst == "PIN" else inst, pin))
                design.nets[name] = pins
                net_open = not ended
                statement = []
                continue

            # Components and ports: one statement up to its ';'
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-" or len(words) < 3:
                raise InputError(f"{path}:{number}: cannot read {section} entry {' '.join(words)[:80]}")
            if section == "PINS":
                direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
                design.ports[words[1]] = direction
                continue
            place = None
            source = "NETLIST"
            for index, word in enumerate(words):
                if word == "SOURCE" and index + 1 < len(words):
                    source = words[index + 1]
                if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index - 1] == "+":
                    try:
                        if words[index + 1] != "(" or words[index + 4] != ")":
                            raise ValueError
                        place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    except (IndexError, ValueError):
                        raise InputError(f"{path}:{number}: cannot read the place of {words[1]}")
            design.components[words[1]] = (words[2], source, place)
    if section is not None:
        raise InputError(f"{path}: ends inside {section}")
    read = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for section, count in read.items():
        if section not in declared:
            raise InputError(f"{path}: no {section} section")
        if declared[section] != count:
            raise InputError(f"{path}: {section} declares {declared[section]} entries, {count} were read")
    if not design.dbu or not design.name:
        raise InputError(f"{path}: no DESIGN or UNITS DISTANCE MICRONS line")
    return design


# Connectivity of one stage
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        missing = sorted({master for master, _, _ in design.components.values() if master not in masters})
        if missing:
            raise InputError(f"{design.path}: {len(missing)} masters are in no LEF given, such as "
                             + ", ".join(missing[:5]))
        for net, pins in design.nets.items():
            for inst, pin in pins:
                if inst is None:
                    if pin not in design.ports:
                        raise InputError(f"{design.path}: net {net} names port {pin}, which PINS lacks")
                    if design.ports[pin] == "INPUT":
                        self.driver[net] = (None, pin)
                    else:
                        self.loads[net].append((None, pin))
                    continue
                if inst not in design.components:
                    raise InputError(f"{design.path}: net {net} names instance {inst}, which COMPONENTS lacks")
                master = masters[design.components[inst][0]]
                if pin not in master["pins"]:
                    raise InputError(f"{design.path}: net {net} names {inst} pin {pin}, which its master lacks")
                self.pins[inst][pin] = net
                if master["pins"][pin]["direction"] == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters[self.design.components[inst][0]]

    # Buffers that a repair put at a port in place of buffer_ports' own: the first one, past hold
    # buffers, on a chain of lone buffers at the port that holds no input or output buffer
    def port_cells(self):
        found = set()
        for net, pins in self.design.nets.items():
            for inst, port in pins:
                if inst is not None:
                    continue
                into = self.design.ports[port] == "INPUT"
                chain = []
                if into:
                    cells = [load for load, _ in self.loads.get(net, [])]
                else:
                    cells = [self.driver.get(net, (None, None))[0]]
                while len(cells) == 1 and cells[0] and BUFFER_MASTER.match(self.design.components[cells[0]][0]):
                    cell = cells[0]
                    chain.append(cell)
                    master = self.master(cell)
                    if into:
                        cells = [load for load, _ in self.loads.get(self.pins[cell].get(master["outputs"][0]), [])]
                    else:
                        before = self.pins[cell].get(master["inputs"][0])
                        alone = len(self.loads.get(before, [])) == 1
                        cells = [self.driver.get(before, (None, None))[0]] if alone else []
                rest = list(dropwhile(HOLD.match, chain))
                if rest and not any(PORT_BUFFER.match(cell) for cell in chain):
                    found.add(rest[0])
        return found

    # Buffers, inverters and clock gates found backwards from every clock pin
    def clock_cells(self):
        found = set()
        nets = []
        for inst, pins in self.pins.items():
            clock_pins = self.master(inst)["clock_pins"]
            nets.extend(net for pin, net in pins.items() if pin in clock_pins)
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            inst, _ = self.driver.get(net, (None, None))
            if inst is None or inst in found:
                continue
            master = self.master(inst)
            if master["buffer"]:
                found.add(inst)
                nets.extend(self.pins[inst].get(pin) for pin in master["inputs"] if self.pins[inst].get(pin))
            elif CLOCK_GATE_MASTER.match(self.design.components[inst][0]):
                found.add(inst)
                nets.extend(before for pin, before in self.pins[inst].items() if pin in master["clock_pins"])
        return found


# Strips: the rows wholly south or north of every block
def strip_bands(design, masters):
    boxes = []
    for master_name, _, place in design.components.values():
        master = masters[master_name]
        if not master["block"] or place is None:
            continue
        width, height = (round(size * design.dbu) for size in master["size"])
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((place[1], place[1] + height))
    rows = sorted({y for _, y in design.rows})
    if not boxes or len(rows) < 2:
        raise InputError(f"{design.path}: strips asked for, but the DEF has no placed block or too few rows")
    row_height = min(high - low for low, high in zip(rows, rows[1:]))
    lowest = min(low for low, _ in boxes)
    highest = max(high for _, high in boxes)
    south = [y for y in rows if y + row_height <= lowest]
    north = [y for y in rows if y >= highest]
    if not south or not north:
        raise InputError(f"{design.path}: no rows south or north of the blocks, so no strips")
    return (min(south), max(south) + row_height), (min(north), max(north) + row_height)


# Purposes of every cell of one stage
def classify(design, masters, partition_masters, strips, earlier):
    netlist = Netlist(design, masters)
    clock = netlist.clock_cells()
    ports = netlist.port_cells()
    design_repair_numbers = [
        int(match.group(1))
        for name in design.components
        if (earlier is None or name not in earlier) and (match := DESIGN_REPAIR_NUMBER.match(name))
    ]
    first_design_repair = min(design_repair_numbers) if design_repair_numbers else None

    def in_strip(inst):
        place = design.components[inst][2]
        return place is not None and any(low <= place[1] < high for low, high in strips)

    # Group and kind of one endpoint pin, or None for a pin that is not an endpoint
    def endpoint(inst, pin):
        if inst is None:
            return "boundary", "output port"
        master_name = design.components[inst][0]
        master = masters[master_name]
        if master["block"]:
            return ("boundary", "partition pin") if master_name in partition_masters else ("functional", "memory pin")
        gate = CLOCK_GATE_MASTER.match(master_name)
        if not master["sequential"] and not gate or pin in master["clock_pins"]:
            return None
        if pin in SCAN_PINS:
            return "scan", "scan enable" if pin == "SE" else "scan input"
        if LOCKUP.match(inst):
            return "scan", "lock-up latch"
        kind = "clock gate enable" if gate else "register D" if pin == "D" else "register " + pin
        return ("strip" if in_strip(inst) else "functional"), kind

    # Endpoints behind a hold buffer, through buffers and then through any logic
    def hold_endpoints(inst):
        found = defaultdict(Counter)
        nets = [netlist.pins[inst].get(pin) for pin in masters[design.components[inst][0]]["outputs"]]
        seen = set()
        while nets and len(seen) < 4000:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.loads.get(net, []):
                reached = endpoint(load, pin)
                if reached:
                    found[reached[0]][reached[1]] += 1
                    continue
                master = netlist.master(load)
                if master["sequential"] or master["block"] or CLOCK_GATE_MASTER.match(design.components[load][0]):
                    continue
                nets.extend(netlist.pins[load].get(output) for output in master["outputs"])
        for group in HOLD_GROUPS:
            if group in found:
                return "hold_" + group, found[group].most_common(1)[0][0]
        return "hold_open", "none"

    # What drives a hold buffer, back through buffers
    def hold_driver(inst):
        master = masters[design.components[inst][0]]
        net = netlist.pins[inst].get(master["inputs"][0]) if master["inputs"] else None
        for _ in range(1000):
            if net is None or net not in netlist.driver:
                return "nothing"
            driver, _ = netlist.driver[net]
            if driver is None:
                return "input port"
            driver_master = netlist.master(driver)
            if driver_master["block"]:
                return "partition pin" if design.components[driver][0] in partition_masters else "memory"
            if driver_master["sequential"]:
                return "register"
            if not driver_master["buffer"]:
                return "logic"
            net = netlist.pins[driver].get(driver_master["inputs"][0])
        return "logic"

    purposes = {}
    holds = {}
    for name, (master_name, source, _) in design.components.items():
        master = masters[master_name]
        new = earlier is not None and name not in earlier
        physical = [kind for pattern, kind in PHYSICAL_MASTERS if pattern.match(master_name)]
        named = next((kind for pattern, kind in INSERTED if pattern.match(name)), None)
        rebuffer = REBUFFER.match(name)
        if physical:
            purpose = physical[0]
        elif master["block"]:
            purpose = "blocks"
        elif TIE_MASTER.match(master_name):
            purpose = "tie_cells"
        elif named == "hold":
            purpose, kind = hold_endpoints(name)
            holds[name] = (kind, hold_driver(name))
        elif named in ("clock_tree", "port_buffers", "scan_lockup"):
            purpose = named
        # A repair that takes out a port's buffer puts its own there (539 rebuffers at ports in the top's final.def)
        elif name in ports and source == "TIMING":
            purpose = "port_buffers"
        elif named:
            purpose = named
        elif rebuffer and earlier is not None and not new:
            purpose = earlier[name]
        elif rebuffer:
            # Every command numbers its cells from one counter of the database, and the placement's repair
            # runs before repair_design, so a rebuffer below the stage's first repair_design number is its own.
            placement = first_design_repair is not None and int(rebuffer.group(1)) < first_design_repair
            purpose = "placement_repair" if placement else "setup_repair"
        elif source == "TIMING" or new:
            purpose = "unclassified"
        # Synthesis cells carry no SOURCE, as every cell of both floorplan.def files but the taps does
        elif CLOCK_GATE_MASTER.match(master_name) or name in clock:
            purpose = "clock_tree"
        else:
            purpose = "logic"
        purposes[name] = purpose

    # Scan links: a register's output to the next register's SI, through buffers and a lock-up latch
    links = Counter()
    for name, pins in netlist.pins.items():
        if "SI" not in pins or not netlist.master(name)["sequential"]:
            continue
        net = pins["SI"]
        padded = 0
        latched = False
        driver = netlist.driver.get(net, (None, None))[0]
        while driver is not None and (netlist.master(driver)["buffer"] or LOCKUP.match(driver) and not latched):
            padded += bool(HOLD.match(driver))
            latched |= bool(LOCKUP.match(driver))
            net = netlist.pins[driver].get("D" if LOCKUP.match(driver) else netlist.master(driver)["inputs"][0])
            driver = netlist.driver.get(net, (None, None))[0]
        if driver is None or not netlist.master(driver)["sequential"]:
            continue
        if latched:
            leaves = "a lock-up latch"
        elif netlist.pins[driver].get("CLK") == pins.get("CLK"):
            leaves = "one clock net"
        else:
            leaves = "two clock nets"
        links[("links", leaves)] += 1
        if padded:
            links[("padded links", leaves)] += 1
            links[("hold buffers on them", leaves)] += padded
    return purposes, holds, links


def count_stages(designs, masters, partition_masters, use_strips):
    stages = []
    previous = None
    for design in designs:
        strips = strip_bands(design, masters) if use_strips else []
        earlier = previous["purposes"] if previous else None
        purposes, holds, links = classify(design, masters, partition_masters, strips, earlier)
        stage = {"name": design.stage, "purposes": purposes, "holds": holds, "links": links, "strips": strips}
        stage["cells"] = Counter(purposes.values())
        stage["inserted"] = Counter()
        stage["removed"] = Counter()
        stage["resized"] = Counter()
        stage["vt_swapped"] = Counter()
        stage["new"] = []
        for name, purpose in purposes.items():
            if name not in (previous["purposes"] if previous else ()):
                made = design.components[name][1] == "TIMING" or purpose in ("unclassified", "scan_lockup")
                if previous is None and not made:
                    continue
                stage["inserted"][purpose] += 1
                if purpose not in LISTED_KEYS:
                    stage["new"].append(name)
                continue
            before = previous["masters"][name]
            after = design.components[name][0]
            if before != after:
                if VT_SUFFIX.sub("", before) == VT_SUFFIX.sub("", after):
                    stage["vt_swapped"][purpose] += 1
                else:
                    stage["resized"][purpose] += 1
        if previous is not None:
            for name, purpose in previous["purposes"].items():
                if name not in purposes:
                    stage["removed"][purpose] += 1
        stage["masters"] = {name: part[0] for name, part in design.components.items()}
        stage["design"] = design
        stages.append(stage)
        previous = stage
    return stages


def counted(stage):
    return sum(stage["cells"][key] for key, _ in PURPOSES)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(widths[0]) if index == 0 else str(cell).rjust(widths[index])
                       for index, cell in enumerate(row)) for row in [header] + rows]
    lines.insert(1, "-" * len(lines[0]))
    return lines


def write_report(stages, report_path, csv_path, command):
    names = [stage["name"] for stage in stages]
    design = stages[0]["design"]
    lines = [
        f"Cells by purpose at each layout stage of {design.name}",
        f"Generated by flow/scripts/cell_usage.py: {command}",
        "",
        "Cells at each stage (taps, fill, decap and blocks not counted)",
    ]
    rows = [[label] + [f"{stage['cells'][key]:,}" for stage in stages] for key, label in PURPOSES]
    rows.append(["counted"] + [f"{counted(stage):,}" for stage in stages])
    lines += table(["purpose"] + names, rows)

    lines += ["", "Cells each stage inserted, and removed (-), against the stage before"]
    rows = []
    for key, label in PURPOSES:
        row = [label]
        for stage in stages:
            inserted, removed = stage["inserted"][key], stage["removed"][key]
            row.append(f"+{inserted:,}" + (f" -{removed:,}" if removed else ""))
        rows.append(row)
    rows.append(["net change"] + [
        f"{counted(stage) - counted(stages[index - 1]):+,}" if index else "" for index, stage in enumerate(stages)
    ])
    lines += table(["purpose"] + names, rows)
    lines.append("At the first stage, inserted means every cell that a layout command made. A cell's purpose is")
    lines.append("found again at each stage, so a count can change with no insertion, as when a hold buffer's")
    lines.append("endpoints change or a repair's buffer is left alone at a port.")

    lines += ["", "Cells given a new master of another size, and of another threshold voltage only"]
    rows = [[label] + [f"{stage['resized'][key]:,} / {stage['vt_swapped'][key]:,}" for stage in stages[1:]]
            for key, label in PURPOSES if any(stage["resized"][key] or stage["vt_swapped"][key] for stage in stages)]
    if len(stages) > 1 and rows:
        lines += table(["purpose"] + names[1:], rows)
    else:
        lines.append("none")

    lines += ["", "Cells listed but not counted"]
    rows = [[label] + [f"{stage['cells'][key]:,}" for stage in stages] for key, label in LISTED]
    lines += table(["kind"] + names, rows)

    lines += ["", "Hold buffers each stage inserted, by endpoint group, main endpoint pin and driver"]
    rows = []
    for stage in stages:
        new_holds = [name for name in stage["new"] if name in stage["holds"]]
        kinds = Counter((stage["purposes"][name],) + stage["holds"][name] for name in new_holds)
        for (purpose, kind, driver), count in sorted(kinds.items(), key=lambda item: (item[0][0], -item[1])):
            rows.append([stage["name"], purpose.split("_")[1], kind, driver, f"{count:,}"])
    lines += table(["stage", "group", "endpoint", "driven by", "cells"], rows) if rows else ["none"]
    if stages[0]["strips"]:
        bands = ", ".join(f"{low / design.dbu:.2f} to {high / design.dbu:.2f} um" for low, high in stages[0]["strips"])
        lines.append(f"Strips, from the rows south and north of every block: y {bands}.")
    else:
        lines.append("Strips were not asked for at this level.")

    lines += ["", "Scan links from a register to the next one's SI, by whether both registers hang on one clock net"
              " or a lock-up latch joins them"]
    kinds = ["links", "padded links", "hold buffers on them"]
    keys = sorted({key for stage in stages for key in stage["links"]}, key=lambda key: (key[1], kinds.index(key[0])))
    rows = [[f"{kind}, {leaves}"] + [f"{stage['links'][(kind, leaves)]:,}" for stage in stages]
            for kind, leaves in keys]
    lines += table(["scan links"] + names, rows) if rows else ["none"]

    unclassified = [(stage["name"], name, stage["masters"][name]) for stage in stages for name in stage["new"]
                    if stage["purposes"][name] == "unclassified"]
    inserted = sum(len(stage["new"]) for stage in stages)
    lines += ["", f"Unclassified cells among those inserted: {len(unclassified):,} of {inserted:,}"]
    lines += [f"  {stage} {name} {master}" for stage, name, master in unclassified]

    Path(report_path).write_text("\n".join(lines) + "\n")
    with open(csv_path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["stage", "purpose", "counted", "cells", "inserted", "removed", "resized", "vt_swapped"])
        for stage in stages:
            for key, _ in PURPOSES + LISTED:
                figures = [stage[column][key] for column in ("cells", "inserted", "removed", "resized", "vt_swapped")]
                writer.writerow([stage["name"], key, "no" if key in LISTED_KEYS else "yes"] + figures)
    return lines, unclassified, inserted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="the stages' DEFs, in flow order")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master in the DEFs")
    parser.add_argument("--partition", nargs="*", default=[], help="masters of hardened partitions")
    parser.add_argument("--strips", action="store_true",
                        help="group hold endpoints in the rows south and north of every block")
    parser.add_argument("--report", required=True)
    parser.add_argument("--csv", required=True)
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        designs = []
        for path in args.defs:
            path = Path(path)
            # A stage writes its odb and DEF together, so a DEF far older than its odb is from another run
            database = path.with_suffix(".odb")
            if path.exists() and database.exists() and database.stat().st_mtime - path.stat().st_mtime > 120:
                raise InputError(f"{path} is older than {database} beside it, so it is from an earlier run")
            designs.append(read_def(path))
        if len({design.stage for design in designs}) != len(designs):
            raise InputError("two DEFs have the same stage name")
        if len({design.name for design in designs}) != 1:
            names = ", ".join(sorted({design.name for design in designs}))
            raise InputError(f"the DEFs are of different designs: {names}")
        stages = count_stages(designs, masters, set(args.partition), args.strips)
    except InputError as error:
        print(f"FAIL {error}")
        sys.exit("cell_usage: the cells were not counted")

    command = " ".join(Path(sys.argv[0]).name if index == 0 else argument for index, argument in enumerate(sys.argv))
    lines, unclassified, inserted = write_report(stages, args.report, args.csv, command)
    print("\n".join(lines))
    if inserted and len(unclassified) > UNCLASSIFIED_LIMIT * inserted:
        limit = f"{100 * UNCLASSIFIED_LIMIT:g}%"
        print(f"FAIL {len(unclassified)} of {inserted} inserted cells are unclassified, over {limit}")
        sys.exit(1)


if __name__ == "__main__":
    main()
