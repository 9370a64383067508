#!/usr/bin/env python3
"""Bank partition pins along the spine (south) edge, grouped by interface, with the clock at the centre."""
import argparse
import json
from pathlib import Path

from netlist import ports

LAYER = "M5"
TRACK_OFFSET = 0.012      # M5 tracks, so that no pin is moved onto one
TRACK_PITCH = 0.048
EDGE_CLEARANCE = 2.0      # um kept free of pins at each corner
GROUP_GAP = 1.0           # um between interface groups
NUM_PORTS = 4

# Lookup fields, bits per request port, in the order that each port's pins take
LOOKUP = [("lk_valid", 1), ("lk_slot", 4), ("lk_ctx", 16), ("lk_va", 41), ("lk_set64", 8), ("lk_set2m", 6),
          ("lk_pop", 1)]

# East of the clock: results, operations, control and test, each group as one run of pins
EAST_GROUPS = [
    ["res_valid", "res_port", "res_slot", "res_hit", "res_pa", "res_perm", "res_credit"],
    ["op_valid", "op_kind", "op_ctx", "op_va", "op_pa", "op_perm", "op_pages", "op_pop", "inv_fin"],
    ["rst_n", "init_done"],
    ["test_mode", "scan_en", "scan_in", "scan_out"],
]


def bits(name, width, low=0, count=None):
    count = width if count is None else count
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(low, low + count)]


def groups(widths):
    """Pin names by group: the lookup ports west of the clock, the rest east of it."""
    west = []
    for port in range(NUM_PORTS):
        group = []
        for name, per_port in LOOKUP:
            group += bits(name, widths[name], port * per_port, per_port)
        west.append(group)
    east = [[pin for name in group for pin in bits(name, widths[name])] for group in EAST_GROUPS]
    return west, east


def spread(group_list, start, end):
    """Centres of the pins of each group, evenly over [start, end] with a gap between groups."""
    total = sum(len(group) for group in group_list)
    gaps = GROUP_GAP * (len(group_list) - 1)
    pitch = (end - start - gaps) / total
    places = []
    x = start + pitch / 2
    for group in group_list:
        for pin in group:
            track = round((x - TRACK_OFFSET) / TRACK_PITCH)
            places.append((pin, round(TRACK_OFFSET + track * TRACK_PITCH, 3)))
            x += pitch
        x += GROUP_GAP
    return places, pitch


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("floorplan", help="JSON from floorplan.py")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    widths = {name: width for _, name, width in ports(args.netlist)}
    west, east = groups(widths)
    placed = {pin for group in west + east for pin in group} | {"clk"}
    expected = {pin for name, width in widths.items() for pin in bits(name, width)}
    if placed != expected:
        raise SystemExit(f"pins: ports without a place {sorted(expected - placed)}, "
                         f"places without a port {sorted(placed - expected)}")

    die = json.loads(Path(args.floorplan).read_text())["die"]
    centre = round((die[0] + die[2]) / 2, 3)
    west_places, west_pitch = spread(west, die[0] + EDGE_CLEARANCE, centre - GROUP_GAP)
    east_places, east_pitch = spread(east, centre + GROUP_GAP, die[2] - EDGE_CLEARANCE)
    places = west_places + [("clk", centre)] + east_places

    lines = [f"place_pin -pin_name {{{pin}}} -layer {LAYER} -location {{{x} {die[1]}}} -force_to_die_boundary"
             for pin, x in places]
    Path(args.tcl).write_text("\n".join(lines) + "\n")
    Path(args.json).write_text(json.dumps({"layer": LAYER, "edge": "south", "clock": "clk",
                                           "groups": {"west": west, "east": east}}, indent=1) + "\n")
    print(f"pins: {len(places)} on the south edge, pitch {west_pitch:.3f} um west and {east_pitch:.3f} um east")


if __name__ == "__main__":
    main()
