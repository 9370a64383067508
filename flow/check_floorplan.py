#!/usr/bin/env python3
"""Holds the placed bank partition to its floorplan and scan targets."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent / "scripts"))
from netlist import lef_sizes  # noqa: E402

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
LEFS = [KIT / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
LEFS += [KIT / "fakeram_256x128.lef", KIT / "fakeram7_64x256.lef"]

START_UTILIZATION = (51.0, 53.0)  # percent, the floorplan's start around 52%
PLACED_UTILIZATION = 60.0         # percent, after repair buffers
SIGNAL_LAYERS = ("M2", "M6")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CHAINS = 4
CHAIN_SPREAD = 0.02               # longest chain over the mean, less one
CLOCK_TOLERANCE = 1.0             # um from the centre of the south edge
EDGE_TOLERANCE = 0.5              # um between a macro and the core edge it stands against

# DEF orientations: the region ways face inward when the west one is flipped (FN)
INWARD = {"west": "FN", "east": "N"}


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, count_x * step_x / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = {"master": master, "placed": place is not None,
                            "x": int(place.group(2)) / units if place else None,
                            "y": int(place.group(3)) / units if place else None,
                            "orient": place.group(4) if place else None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);\s*(?=- |\Z)", section, re.S):
        name, _, rest = match.groups()
        layer = re.search(r"LAYER (\S+)", rest)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        use = re.search(r"\+ USE (\S+)", rest)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(1)) / units if place else None,
                      "y": int(place.group(2)) / units if place else None,
                      "use": use.group(1) if use else "SIGNAL"}
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def check_utilization(design, sizes, plan, report, faults):
    free = sum(width * 0.27 for _, _, width in design["rows"])
    area = sum(sizes[part["master"]][0] * sizes[part["master"]][1]
               for part in design["components"].values()
               if not part["master"].startswith(("fakeram", "TAPCELL")))
    utilization = 100 * area / free
    start = 100 * plan["utilization_planned"]
    if not START_UTILIZATION[0] <= start <= START_UTILIZATION[1]:
        faults.append(f"the floorplan starts at {start:.1f}% utilization, outside "
                      f"{START_UTILIZATION[0]}-{START_UTILIZATION[1]}%")
    if utilization > PLACED_UTILIZATION:
        faults.append(f"placed utilization {utilization:.1f}% is over {PLACED_UTILIZATION}%")
    reported = re.search(r"utilization_pct ([\d.]+)", report)
    if not reported or abs(float(reported.group(1)) - utilization) > 0.5:
        faults.append(f"the stage report's utilization differs from the layout's {utilization:.1f}%")
    return utilization


def check_macros(design, sizes, plan, faults):
    core = plan["core"]
    halo = plan["halo"]
    macros = {name: part for name, part in design["components"].items() if part["master"].startswith("fakeram")}
    ways = sorted((part["x"], name) for name, part in macros.items() if part["master"] == "fakeram_256x128")
    pages = [name for name, part in macros.items() if part["master"] == "fakeram7_64x256"]
    if len(ways) != 2 or len(pages) != 1:
        faults.append(f"expected two region ways and one 2 MB memory, found {sorted(macros)}")
        return
    west, east = macros[ways[0][1]], macros[ways[1][1]]
    page = macros[pages[0]]

    for role, part in (("west", west), ("east", east)):
        if part["orient"] != INWARD[role]:
            faults.append(f"the {role} region way has orientation {part['orient']}, its pins face outward")
    if abs(west["x"] - core[0]) > EDGE_TOLERANCE:
        faults.append("the west region way is not against the west core edge")
    if abs(east["x"] + sizes["fakeram_256x128"][0] - core[2]) > EDGE_TOLERANCE:
        faults.append("the east region way is not against the east core edge")
    if abs(page["y"] + sizes["fakeram7_64x256"][1] - core[3]) > EDGE_TOLERANCE:
        faults.append("the 2 MB memory is not against the north core edge")
    page_centre = page["x"] + sizes["fakeram7_64x256"][0] / 2
    if abs(page_centre - (core[0] + core[2]) / 2) > 1.0:
        faults.append(f"the 2 MB memory is off the middle by {page_centre - (core[0] + core[2]) / 2:.2f} um")

    # Keep-outs: no standard cell within a halo of a macro
    boxes = []
    for name, part in macros.items():
        width, height = sizes[part["master"]]
        boxes.append((name, part["x"] - halo, part["y"] - halo, part["x"] + width + halo, part["y"] + height + halo))
    intruders = 0
    for name, part in design["components"].items():
        if part["master"].startswith("fakeram") or not part["placed"]:
            continue
        width, height = sizes[part["master"]]
        for _, llx, lly, urx, ury in boxes:
            if part["x"] < urx - 1e-3 and part["x"] + width > llx + 1e-3 and \
               part["y"] < ury - 1e-3 and part["y"] + height > lly + 1e-3:
                intruders += 1
    if intruders:
        faults.append(f"{intruders} cells lie in a macro keep-out of {halo} um")


def check_pins(design, pin_plan, faults):
    die = design["die"]
    signals = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    low, high = (LAYER_ORDER.index(layer) for layer in SIGNAL_LAYERS)
    for name, pin in signals.items():
        if pin["y"] is None or abs(pin["y"] - die[1]) > 0.5:
            faults.append(f"pin {name} is not on the south edge")
        if pin["layer"] not in LAYER_ORDER[low:high + 1]:
            faults.append(f"pin {name} is on {pin['layer']}, outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
    clock = signals.get(pin_plan["clock"])
    if clock is None or abs(clock["x"] - (die[0] + die[2]) / 2) > CLOCK_TOLERANCE:
        faults.append("the clock pin is not at the centre of the south edge")

    # Each interface group is one unbroken run of pins, in the planned order from west to east
    groups = pin_plan["groups"]["west"] + pin_plan["groups"]["east"]
    order = sorted((pin["x"], name) for name, pin in signals.items() if pin["x"] is not None)
    position = {name: index for index, (_, name) in enumerate(order)}
    previous_end = -1
    for group in groups:
        indexes = sorted(position[name] for name in group if name in position)
        if len(indexes) != len(group):
            faults.append(f"group starting {group[0]} has pins missing from the layout")
            continue
        if indexes[-1] - indexes[0] != len(group) - 1 or indexes[0] < previous_end:
            faults.append(f"group starting {group[0]} is split or out of order along the edge")
        previous_end = indexes[-1]


def check_chains(design, faults):
    flops = {name for name, part in design["components"].items() if part["master"].startswith("SDFH")}
    plain = [name for name, part in design["components"].items() if part["master"].startswith("DFF")]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, such as {plain[0]}")
    net_of = {term: net for net, terms in design["nets"].items() for term in terms}
    masters = {name: part["master"] for name, part in design["components"].items()}

    def scan_loads(output):
        """SI pins and scan outputs that an output reaches, through repair buffers and inverters."""
        found = []
        for term in design["nets"].get(net_of.get(output), []):
            if term[1] == "SI" or (term[0] == "PIN" and term[1].startswith("scan_out")):
                found.append(term)
            elif term[1] == "A" and re.match(r"(BUF|INV|HB)", masters.get(term[0], "")):
                found += scan_loads((term[0], "Y"))
        return found

    seen = set()
    lengths = []
    for chain in range(CHAINS):
        node = ("PIN", f"scan_in[{chain}]")
        length = 0
        while True:
            following = scan_loads(node)
            if len(following) != 1:
                faults.append(f"chain {chain} forks or breaks after {node[0]} {node[1]}")
                break
            node = following[0]
            if node[0] == "PIN":
                if node[1] != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {node[1]}")
                break
            instance = node[0].replace("\\", "")
            if node[0] in seen:
                faults.append(f"chain {chain} loops at {instance}")
                break
            seen.add(node[0])
            length += 1
            node = (node[0], "QN")
        lengths.append(length)
    missing = len(flops) - len(seen)
    if missing:
        faults.append(f"{missing} scan flops are on no chain")
    if lengths and min(lengths) and max(lengths) / (sum(lengths) / len(lengths)) - 1 > CHAIN_SPREAD:
        faults.append(f"chains are unbalanced: {lengths}")
    return lengths


def check_settings(report, faults):
    layers = re.search(r"signal_layers (\S+)", report)
    wanted = "-".join(SIGNAL_LAYERS)
    if not layers or layers.group(1) != wanted:
        faults.append(f"the flow routes signals on {layers.group(1) if layers else 'unknown layers'}, not {wanted}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True, help="JSON from floorplan.py")
    parser.add_argument("--pins", required=True, help="JSON from pins.py")
    parser.add_argument("--report", required=True, help="the placement stage's report")
    args = parser.parse_args()

    design = read_def(args.def_file)
    plan = json.loads(Path(args.floorplan).read_text())
    pin_plan = json.loads(Path(args.pins).read_text())
    report = Path(args.report).read_text()
    sizes = lef_sizes(LEFS)
    faults = []

    utilization = check_utilization(design, sizes, plan, report, faults)
    check_macros(design, sizes, plan, faults)
    check_pins(design, pin_plan, faults)
    lengths = check_chains(design, faults)
    check_settings(report, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        sys.exit(f"check_floorplan: {len(faults)} faults")
    print(f"check_floorplan: utilization {utilization:.1f}%, macros, keep-outs, pins, "
          f"chains {lengths} and layers as planned")


if __name__ == "__main__":
    main()
