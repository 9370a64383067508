"""Reading of synthesized netlists and kit LEF sizes, shared by the floorplan and pin scripts."""
import re
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\($")
MACRO = re.compile(r"^MACRO\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def ports(netlist):
    """Ports of the netlist's module, in order: (direction, name, width)."""
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = PORT.match(line)
        if match:
            direction, msb, lsb, name = match.groups()
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            found.append((direction, name, width))
        elif found and line.strip().startswith(("wire", "assign")):
            break
    return found


def cell_counts(netlist):
    """How many instances of each master the netlist holds."""
    counts = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in Path(netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def lef_sizes(lef_files):
    """Width and height of each LEF macro, in um."""
    sizes = {}
    for lef in lef_files:
        name = None
        for line in Path(lef).read_text().splitlines():
            match = MACRO.match(line)
            if match:
                name = match.group(1)
                continue
            match = SIZE.match(line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
                name = None
    return sizes
