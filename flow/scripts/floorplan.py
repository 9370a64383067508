#!/usr/bin/env python3
"""Bank partition floorplan: die, core and macro places from the synthesized netlist."""
import argparse
import json
import math
import os
import re
from pathlib import Path

from netlist import cell_counts, lef_sizes

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
LEFS += [KIT / "fakeram_256x128.lef", KIT / "fakeram7_64x256.lef"]

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK_M4 = 0.048          # macro pins sit on M4 tracks when the origin is on this grid
UTILIZATION = 0.52        # standard cells with scan flops over the free core area
ASPECT = 1.12             # width over height of the core
MARGIN = 1.08             # die edge to core edge, four rows
HALO = 2.16               # rows kept clear around each macro, 40 sites or 8 rows
PITCH_X = 0.432           # common grid of sites and M5 tracks for macro origins


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else math.floor(steps + 1e-9)) * grid, 4)


def scan_master(name):
    """The scan flop that replaces a plain flop after the floorplan."""
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else name


def halo_area(x, y, width, height, core):
    """Halo area of a macro that lies within the core."""
    llx = max(core[0], x - HALO)
    lly = max(core[1], y - HALO)
    urx = min(core[2], x + width + HALO)
    ury = min(core[3], y + height + HALO)
    return (urx - llx) * (ury - lly) - width * height


def plan(netlist):
    sizes = lef_sizes(LEFS)
    counts = cell_counts(netlist)
    missing = sorted(name for name in counts if scan_master(name) not in sizes)
    if missing:
        raise SystemExit(f"floorplan: no LEF size for {', '.join(missing)}")

    macros = {name: count for name, count in counts.items() if name.startswith("fakeram")}
    if macros != {"fakeram_256x128": 2, "fakeram7_64x256": 1}:
        raise SystemExit(f"floorplan: expected two fakeram_256x128 and one fakeram7_64x256, found {macros}")

    cell_area = 0.0
    flops = 0
    for name, count in counts.items():
        if name in macros:
            continue
        width, height = sizes[scan_master(name)]
        cell_area += width * height * count
        flops += count if name != scan_master(name) else 0

    region_w, region_h = sizes["fakeram_256x128"]
    page_w, page_h = sizes["fakeram7_64x256"]
    macro_area = 2 * region_w * region_h + page_w * page_h

    # The halos depend on the core size, so iterate from a first guess without them
    core_area = cell_area / UTILIZATION + macro_area
    for _ in range(20):
        height = snap(math.sqrt(core_area / ASPECT), 2 * ROW_HEIGHT, up=True)
        width = snap(core_area / height, PITCH_X, up=True)
        core = (MARGIN, MARGIN, MARGIN + width, MARGIN + height)

        top = snap(core[3] - region_h, TRACK_M4)
        page_top = snap(core[3] - page_h, TRACK_M4)
        places = {
            "west": (core[0], top, "MY"),
            "east": (snap(core[2] - region_w, PITCH_X), top, "R0"),
            "north": (snap((core[0] + core[2] - page_w) / 2, PITCH_X), page_top, "R0"),
        }
        halos = sum(halo_area(x, y, w, h, core) for (x, y, _), (w, h) in zip(
            places.values(), [(region_w, region_h), (region_w, region_h), (page_w, page_h)]))
        needed = cell_area / UTILIZATION + macro_area + halos
        if width * height >= needed:
            break
        core_area = needed

    free = width * height - macro_area - halos
    return {
        "die": [0.0, 0.0, round(core[2] + MARGIN, 4), round(core[3] + MARGIN, 4)],
        "core": [round(value, 4) for value in core],
        "halo": HALO,
        "utilization_target": UTILIZATION,
        "utilization_planned": round(cell_area / free, 4),
        "cell_area_with_scan": round(cell_area, 2),
        "cells": sum(counts.values()) - sum(macros.values()),
        "flops": flops,
        "macros": {
            role: {"master": master, "location": [round(x, 4), round(y, 4)], "orientation": orient,
                   "size": list(sizes[master])}
            for (role, (x, y, orient)), master in zip(
                places.items(), ["fakeram_256x128", "fakeram_256x128", "fakeram7_64x256"])
        },
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    result = plan(args.netlist)
    Path(args.json).write_text(json.dumps(result, indent=2) + "\n")

    lines = [
        f"set die_area {{{' '.join(map(str, result['die']))}}}",
        f"set core_area {{{' '.join(map(str, result['core']))}}}",
        f"set macro_halo {result['halo']}",
    ]
    for role, macro in result["macros"].items():
        lines.append(f"set macro_place({role}) {{{macro['location'][0]} {macro['location'][1]} {macro['orientation']}}}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    print(f"floorplan: {result['cells']} cells, {result['flops']} flops, "
          f"{result['cell_area_with_scan']} um2 with scan, core {result['core'][2] - result['core'][0]:.2f} x "
          f"{result['core'][3] - result['core'][1]:.2f} um, utilization {100 * result['utilization_planned']:.1f}%")


if __name__ == "__main__":
    main()
