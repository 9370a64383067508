#!/usr/bin/env python3
"""Functional ECO: the cells that the resynthesized top adds to the start's netlist.

Only register and port names survive from synthesis to the routed netlist, so the two netlists are
compared there. A register is new when the start has none of its name. An existing register or an
output port changes when the registers and ports behind its data input differ. The resynthesized
cone in front of each new or changed endpoint is then built again onto the start: its gates are new
cells, and its inputs are the start's nets found by their driving registers, ports and partitions.
"""
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\S")
REGISTER_CELL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_name(register):
    """A register's name without the suffix that synthesis gives its kind."""
    return re.sub(r"\$_[A-Z0-9_]+_(?:\d+)?$", "", plain(register))


class Netlist:
    """A flat netlist: ports, and each instance's master and pin nets."""

    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.cells = {}
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", text, re.M):
            direction, msb, lsb, name = match.groups()
            bits = [name] if msb is None else [f"{name}[{i}]" for i in range(int(msb), int(lsb) - 1, -1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
                value = pin.group(2)
                if value.startswith("{"):
                    bits = [plain(bit.strip()) for bit in value[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif value:
                    pins[pin.group(1)] = plain(value)
            self.cells[plain(name)] = (master, pins)


def liberty_outputs(paths):
    """Output pins of each Liberty cell."""
    outputs = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def is_output(outputs, master, pin):
    return pin in outputs[master] or pin.split("[")[0] in outputs[master]


class Graph:
    """Drivers of each net, and the leaves (registers, partitions, ports, constants) behind it."""

    def __init__(self, netlist, outputs, kept=frozenset()):
        self.netlist = netlist
        self.outputs = outputs
        self.kept = kept
        self.driver = {}
        for name, (master, pins) in netlist.cells.items():
            if master not in outputs:
                sys.exit(f"FAIL netlist diff: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if is_output(outputs, master, pin):
                    self.driver[net] = (name, pin)
        self.ports = set(netlist.inputs)

    def is_leaf_cell(self, name):
        master = self.netlist.cells[name][0]
        return bool(REGISTER_CELL.match(master)) or not master.endswith(("_R", "_L", "_SL"))

    def leaf(self, net):
        """The name of a cone input, or None for a net that a gate drives."""
        if net in self.ports:
            return f"port {net}"
        if net not in self.driver:
            sys.exit(f"FAIL netlist diff: net {net} has no driver")
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if REGISTER_CELL.match(master):
            return f"register {base_name(name)}"
        if not master.endswith(("_R", "_L", "_SL")) or name in self.kept:
            return f"block {name}/{pin}"
        if master.startswith("TIE"):
            return f"constant {pin}"
        return None

    def support(self, net):
        """Leaves of the cone that drives a net. Each call walks its cone afresh, since keeping
        every net's leaves takes more memory than the machine has."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                continue
            name, _ = self.driver[current]
            master, pins = self.netlist.cells[name]
            stack.extend(value for pin, value in pins.items() if not is_output(self.outputs, master, pin))
        return found

    def cone(self, net, cells):
        """Gates of the cone that drives a net, added to cells."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.leaf(current) is not None:
                continue
            name, _ = self.driver[current]
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.netlist.cells[name]
            stack.extend(value for pin, value in pins.items() if not is_output(self.outputs, master, pin))


def registers(netlist):
    return {base_name(name): name for name, (master, _) in netlist.cells.items() if REGISTER_CELL.match(master)}


def tcl_reference(reference):
    """A net as the layout stage finds it: {new NAME}, {port NAME} or {pin INSTANCE PIN}."""
    if "new" in reference:
        return f"{{new {{{reference['new']}}}}}"
    if "port" in reference:
        return f"{{port {{{reference['port']}}}}}"
    return f"{{pin {{{reference['instance']}}} {reference['pin']}}}"


def tcl_pins(pins):
    return " ".join(f"{pin} {tcl_reference(reference)}" for pin, reference in pins.items())


def tcl_lists(result):
    lines = ["# Generated by flow/eco/netlist_diff.py from the start's and the resynthesized netlists", "set eco_cells {"]
    lines += [f"  {{{{{cell['name']}}} {cell['master']} {{{tcl_pins(cell['pins'])}}}}}" for cell in result["cells"]]
    lines += ["}", "set eco_registers {"]
    lines += [f"  {{{{{flop['name']}}} {flop['master']} {flop['clock']} {{{tcl_pins(flop['pins'])}}}}}"
              for flop in result["registers"]]
    lines += ["}", "set eco_rewired {"]
    lines += [f"  {{{{{flop['name']}}} {flop['pin']} {tcl_reference(flop['net'])}}}" for flop in result["rewired"]]
    lines += ["}"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start's routed netlist")
    parser.add_argument("--resynthesized", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--keep-loads", nargs="*", default=[], help="input ports that must gain no load (* allowed)")
    parser.add_argument("--ignore-outputs", nargs="*", default=[], help="output ports that layout rewires (* allowed)")
    parser.add_argument("--out", required=True, help="the difference as JSON, for the run record")
    parser.add_argument("--tcl", required=True, help="the same as Tcl lists, for the layout stage")
    args = parser.parse_args()

    outputs = liberty_outputs(args.liberty)
    start = Netlist(args.start)
    new = Netlist(args.resynthesized)
    # Kit cells that the RTL instantiates keep their names, as registers do (the reset bypass muxes)
    kept = frozenset(name for name, (master, _) in new.cells.items()
                     if not re.fullmatch(r"_\d+_", name) and not REGISTER_CELL.match(master)
                     and start.cells.get(name, ("",))[0] == master)
    start_graph = Graph(start, outputs, kept)
    new_graph = Graph(new, outputs, kept)

    # Ports
    if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
        sys.exit("FAIL netlist diff: the ports differ")

    # Registers
    start_registers = registers(start)
    new_registers = registers(new)
    lost = sorted(set(start_registers) - set(new_registers))
    lost = [name for name in lost if not name.startswith("scan_lockup_")]
    if lost:
        sys.exit(f"FAIL netlist diff: {len(lost)} registers of the start are gone, such as {lost[0]}")
    added = sorted(set(new_registers) - set(start_registers))

    # Endpoints whose cones changed: data pins of registers, and output ports
    def data_pins(netlist, name):
        master, pins = netlist.cells[name]
        return {pin: net for pin, net in pins.items() if not is_output(outputs, master, pin) and pin not in ("CLK", "SE", "SI")}

    # An endpoint that reads a new register is built again. One whose inputs differ otherwise was
    # only restructured by synthesis, since the patch changes no other logic: it stays as it is,
    # and the equivalence check of the result decides.
    added_leaves = {f"register {base}" for base in added}
    changed = []
    restructured = []
    for base in sorted(set(new_registers) & set(start_registers)):
        new_pins = data_pins(new, new_registers[base])
        start_pins = data_pins(start, start_registers[base])
        for pin, net in new_pins.items():
            if pin not in start_pins:
                sys.exit(f"FAIL netlist diff: {base} has no pin {pin} in the start")
            support = new_graph.support(net)
            if support & added_leaves:
                changed.append((base, pin))
            elif support != start_graph.support(start_pins[pin]):
                restructured.append(f"{base}/{pin}")

    def ignored(port):
        return any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
                   for pattern in args.ignore_outputs)

    changed_outputs = []
    for port in new.outputs:
        if ignored(port):
            continue
        if new_graph.support(port) & added_leaves:
            changed_outputs.append(port)
    if changed_outputs:
        sys.exit(f"FAIL netlist diff: output ports change, which the ECO does not build: {changed_outputs}")

    # Cones to build
    cone_cells = set()
    for base in added:
        for net in data_pins(new, new_registers[base]).values():
            new_graph.cone(net, cone_cells)
    for base, pin in changed:
        new_graph.cone(data_pins(new, new_registers[base])[pin], cone_cells)

    # Nets of the new cells: a cone input becomes the start's net, every other net a new one
    def reference(net):
        leaf = new_graph.leaf(net)
        if leaf is None:
            return {"new": net}
        kind, name = leaf.split(" ", 1)
        if kind == "port":
            for pattern in args.keep_loads:
                if re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name):
                    sys.exit(f"FAIL netlist diff: the ECO would load {name}, which must gain no load")
            return {"port": name}
        if kind == "register":
            if name in new_registers and name not in start_registers:
                return {"new": net}
            master, pins = start.cells[start_registers[name]]
            pin = new_graph.driver[net][1]
            if pin not in pins:
                sys.exit(f"FAIL netlist diff: {name} has no pin {pin} in the start")
            return {"instance": start_registers[name], "pin": pin}
        if kind == "block":
            instance, pin = name.split("/")
            if instance not in start.cells or pin not in start.cells[instance][1]:
                sys.exit(f"FAIL netlist diff: the start has no pin {name}")
            return {"instance": instance, "pin": pin}
        sys.exit(f"FAIL netlist diff: a cone starts at {leaf}, which the ECO does not build")

    cells = []
    for name in sorted(cone_cells):
        master, pins = new.cells[name]
        cells.append({"name": name, "master": master,
                      "pins": {pin: reference(net) if not is_output(outputs, master, pin) else {"new": net}
                               for pin, net in sorted(pins.items())}})

    def clock_port(name):
        net = new.cells[name][1]["CLK"]
        if net not in new_graph.ports:
            sys.exit(f"FAIL netlist diff: new register {name} has a gated clock, which the ECO does not build")
        return net

    new_flops = []
    for base in added:
        name = new_registers[base]
        master, pins = new.cells[name]
        new_flops.append({"name": name, "master": master, "clock": clock_port(name),
                          "pins": {pin: reference(net) if not is_output(outputs, master, pin) else {"new": net}
                                   for pin, net in sorted(pins.items()) if pin != "CLK"}})

    changed_flops = [{"name": start_registers[base], "pin": pin,
                      "net": reference(data_pins(new, new_registers[base])[pin])} for base, pin in changed]

    result = {"cells": cells, "registers": new_flops, "rewired": changed_flops, "restructured": restructured}
    Path(args.out).write_text(json.dumps(result, indent=1) + "\n")
    Path(args.tcl).write_text(tcl_lists(result))
    print(f"netlist diff: {len(added)} new registers, {len(changed)} changed register inputs, "
          f"{len(cells)} gates in their cones")
    for flop in new_flops:
        print(f"  new register {flop['name']} on {flop['clock']}")
    for flop in changed_flops:
        print(f"  new cone at {flop['name']}/{flop['pin']}")
    for endpoint in restructured:
        print(f"  restructured by synthesis, left as it is: {endpoint}")


if __name__ == "__main__":
    main()
