#!/usr/bin/env python3
"""Power intent against the top's final netlist: domains, partition output clamps and their controls."""
import argparse
import itertools
import re
import sys
from collections import defaultdict
from pathlib import Path


class Unreadable(Exception):
    pass


def flat(name):
    """A hierarchical name as the flat netlist spells it."""
    return name.replace("\\", "").replace("/", ".")


def under(name, element):
    return name == element or name.startswith(element + ".")


# UPF reader
# Only the commands and options below are understood. Anything else, and any Tcl substitution,
# stops the check, because a command that is skipped could change the intent.
COMMANDS = {
    "upf_version": {},
    "create_supply_port": {"-domain": 1, "-direction": 1},
    "create_supply_net": {"-domain": 1, "-reuse": 0},
    "connect_supply_net": {"-ports": 1},
    "create_power_domain": {"-elements": 1, "-include_scope": 0},
    "set_domain_supply_net": {"-primary_power_net": 1, "-primary_ground_net": 1},
    "add_port_state": {"-state": 1},
    "create_pst": {"-supplies": 1},
    "add_pst_state": {"-pst": 1, "-state": 1},
    "set_isolation": {"-domain": 1, "-elements": 1, "-applies_to": 1, "-clamp_value": 1, "-no_isolation": 0,
                      "-isolation_power_net": 1, "-isolation_ground_net": 1, "-isolation_signal": 1,
                      "-isolation_sense": 1, "-location": 1},
    "use_interface_cell": {"-strategy": 1, "-domain": 1, "-lib_cells": 1},
    "set_level_shifter": {"-domain": 1, "-applies_to": 1, "-no_shift": 0},
}
REPEATED = {("add_port_state", "-state")}


def upf_words(line, number):
    words = []
    at = 0
    while at < len(line):
        if line[at].isspace():
            at += 1
        elif line[at] == "{":
            depth, start = 0, at
            while at < len(line):
                depth += {"{": 1, "}": -1}.get(line[at], 0)
                at += 1
                if depth == 0:
                    break
            if depth:
                raise Unreadable(f"UPF line {number}: unbalanced braces")
            words.append(line[start + 1:at - 1])
        else:
            match = re.match(r"[^\s{}]+", line[at:])
            if match is None or re.search(r"[\[\]$;\"]", match.group()):
                word = match.group() if match else line[at:at + 20]
                raise Unreadable(f"UPF line {number}: {word!r} asks for Tcl substitution or quoting, which is not read")
            words.append(match.group())
            at += match.end()
    return words


def read_upf(path):
    commands = []
    text = Path(path).read_text().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        name, *words = upf_words(line, number)
        if name not in COMMANDS:
            raise Unreadable(f"UPF line {number}: command {name} is not understood")
        options, positional = {}, []
        while words:
            word = words.pop(0)
            if word.startswith("-"):
                if word not in COMMANDS[name]:
                    raise Unreadable(f"UPF line {number}: {name} {word} is not understood")
                value = words.pop(0) if COMMANDS[name][word] else True
                if (name, word) in REPEATED:
                    options.setdefault(word, []).append(value)
                elif word in options:
                    raise Unreadable(f"UPF line {number}: {word} given twice")
                else:
                    options[word] = value
            else:
                positional.append(word)
        if len(positional) != 1:
            raise Unreadable(f"UPF line {number}: {name} takes one name, found {positional}")
        commands.append((number, name, positional[0], options))
    return commands


class Intent:
    def __init__(self, commands):
        self.ports, self.nets, self.port_nets = set(), set(), {}
        self.domains, self.port_states, self.psts = {}, {}, {}
        self.strategies, self.lib_cells = {}, defaultdict(set)
        for number, command, name, options in commands:
            where = f"UPF line {number}"
            if command == "create_supply_port":
                self.ports.add(name)
            elif command == "create_supply_net":
                self.nets.add(name)
            elif command == "connect_supply_net":
                for port in options.get("-ports", "").split():
                    self.port_nets[port] = name
            elif command == "create_power_domain":
                self.domains[name] = {"elements": [flat(e) for e in options.get("-elements", "").split()],
                                      "top": "-include_scope" in options, "where": where}
            elif command == "set_domain_supply_net":
                self.domain(name, where).update(power=options.get("-primary_power_net"),
                                                ground=options.get("-primary_ground_net"))
            elif command == "add_port_state":
                for state in options.get("-state", []):
                    label, *values = state.split()
                    self.port_states.setdefault(name, {})[label] = values
            elif command == "create_pst":
                self.psts[name] = {"supplies": options.get("-supplies", "").split(), "states": {}}
            elif command == "add_pst_state":
                pst = self.psts.get(options.get("-pst"))
                if pst is None:
                    raise Unreadable(f"{where}: no table {options.get('-pst')}")
                pst["states"][name] = options.get("-state", "").split()
            elif command == "set_isolation":
                self.domain(options.get("-domain"), where)
                elements = options.get("-elements", "").split()
                self.strategies[name] = dict(options, elements=elements, where=where)
            elif command == "use_interface_cell":
                for strategy in options.get("-strategy", "").split():
                    self.lib_cells[strategy] |= set(options.get("-lib_cells", "").split())
            elif command == "set_level_shifter":
                self.domain(options.get("-domain"), where)

    def domain(self, name, where):
        if name not in self.domains:
            raise Unreadable(f"{where}: no power domain {name}")
        return self.domains[name]


# LEF reader, for the class and pin directions of each macro
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "CLASS" and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(flat(words[1]), {"direction": None, "use": "SIGNAL"})
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and pin is not None and len(words) > 1 and flat(words[1]) in macro["pins"]:
                pin = None
    return macros


def pin_bits(macro):
    """Bits of each signal pin, most significant first, keyed by the pin name without its index."""
    groups = defaultdict(list)
    for pin, data in macro["pins"].items():
        if data["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if match:
            groups[match.group(1)].append(int(match.group(2)))
        else:
            groups[pin].append(None)
    bits = {}
    for base, indices in groups.items():
        if indices == [None]:
            bits[base] = [base]
        elif None in indices or sorted(indices) != list(range(min(indices), max(indices) + 1)):
            raise Unreadable(f"pins of {base} are not one bus")
        else:
            bits[base] = [f"{base}[{i}]" for i in sorted(indices, reverse=True)]
    return bits


# Netlist reader for flat structural Verilog
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", Path(path).read_text(), flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        modules = []
        while self.at < len(self.tokens):
            modules.append(self.module())
        built = {module["name"]: module for module in modules if module["instances"]}
        for module in modules:
            for cell, _ in module["instances"].values():
                if cell in built:
                    raise Unreadable(f"{path}: {module['name']} holds module {cell}, so the netlist is not flat")
        if len(built) != 1:
            raise Unreadable(f"{path}: expected one module with cells, found {len(built)}")
        self.__dict__.update(*built.values())

    def take(self, expected=None):
        if self.at >= len(self.tokens):
            raise Unreadable("netlist ends early")
        token = self.tokens[self.at]
        if expected is not None and token != expected:
            near = " ".join(self.tokens[max(0, self.at - 6):self.at + 4])
            raise Unreadable(f"netlist: expected {expected!r}, found {token!r} near: {near}")
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise Unreadable(f"netlist: expected a number, found {token!r}")
        return int(token)

    def expression(self, widths):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(widths)
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        name = self.take()
        if "'" in name:
            width, value = name.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if not re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*", name):
            raise Unreadable(f"netlist: cannot read connection {name!r}")
        name = flat(name) if name.startswith("\\") else name
        if self.peek() == "[":
            self.take()
            first = self.number()
            last = first
            if self.peek() == ":":
                self.take()
                last = self.number()
            self.take("]")
        elif name in widths:
            first, last = widths[name]
        else:
            return [name]
        step = -1 if first >= last else 1
        return [f"{name}[{i}]" for i in range(first, last + step, step)]

    def module(self):
        self.take("module")
        widths = {}
        module = {"name": self.take(), "ports": {}, "widths": widths, "instances": {}, "assigns": []}
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = None
                if self.peek() == "[":
                    self.take()
                    first = self.number()
                    self.take(":")
                    width = (first, self.number())
                    self.take("]")
                while True:
                    name = self.take()
                    if width:
                        widths[name] = width
                    if token != "wire":
                        module["ports"][name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(widths)
                self.take("=")
                right = self.expression(widths)
                self.take(";")
                if len(left) != len(right):
                    raise Unreadable(f"netlist: assign of {len(right)} bits to {len(left)}")
                module["assigns"] += zip(left, right)
            elif re.fullmatch(r"[A-Za-z_]\w*", token):
                name = flat(self.take())
                self.take("(")
                pins = {}
                while self.peek() == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(widths)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module["instances"][name] = (token, pins)
            else:
                raise Unreadable(f"netlist: cannot read {token!r} in module {module['name']}")


# DEF reader, for the instance pins on each special net
def read_def(path):
    supplies = {}
    inside = connecting = False
    net = None
    with open(path) as lines:
        for line in lines:
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END SPECIALNETS"):
                return supplies
            words = line.split()
            if words[:1] == ["-"]:
                net = words[1]
                supplies[net] = []
                connecting = True
                line = line.split(None, 2)[2] if len(words) > 2 else ""
            if connecting:
                head = line.split("+")[0].split(";")[0]
                supplies[net] += [(flat(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                if "+" in line or ";" in line:
                    connecting = False
    raise Unreadable(f"{path}: no SPECIALNETS section")


# Cell functions
# Only these cells may stand in a clamp's control. The name gives the function, as in the kit.
GATES = {
    "BUF": lambda v: v[0], "HB1": lambda v: v[0], "HB2": lambda v: v[0], "HB3": lambda v: v[0],
    "HB4": lambda v: v[0], "INV": lambda v: not v[0],
    "AND": all, "OR": any, "NAND": lambda v: not all(v), "NOR": lambda v: not any(v),
    "XOR2": lambda v: v[0] != v[1], "XNOR2": lambda v: v[0] == v[1],
}
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


def gate(reference):
    match = re.match(r"([A-Z]+)(\d?)x", reference)
    if match is None:
        return None
    kind = match.group(1) + match.group(2)
    if kind in GATES:
        return kind
    if match.group(1) in ("AND", "OR", "NAND", "NOR") and match.group(2):
        return match.group(1)
    return None


class Check:
    def __init__(self, intent, netlist, macros, supplies, test_port):
        self.intent, self.netlist, self.macros, self.supplies = intent, netlist, macros, supplies
        self.findings = defaultdict(list)
        self.test_port = test_port
        alias = dict(netlist.assigns)

        def canonical(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        self.drivers, self.loads, self.pin_nets = {}, defaultdict(list), {}
        buses = {}
        for port, direction in netlist.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.drivers[bit] = ("port", port, bit)
                else:
                    self.loads[canonical(bit)].append(("port", port, bit))
        for name, (reference, pins) in netlist.instances.items():
            macro = macros.get(reference)
            if macro is None:
                raise Unreadable(f"no LEF macro for {reference} (instance {name})")
            if reference not in buses:
                buses[reference] = pin_bits(macro)
            for pin, bits in pins.items():
                if pin not in buses[reference]:
                    raise Unreadable(f"{name} connects pin {pin}, which {reference} does not have")
                if bits and len(bits) != len(buses[reference][pin]):
                    raise Unreadable(f"{name}.{pin} has {len(bits)} bits, {reference} has {len(buses[reference][pin])}")
                for pin_bit, net in zip(buses[reference][pin], bits):
                    net = canonical(net)
                    self.pin_nets[(name, pin_bit)] = net
                    if macro["pins"][pin_bit]["direction"] == "OUTPUT":
                        if net in self.drivers:
                            self.fail(f"net {net} has two drivers", f"{name}/{pin_bit}")
                        self.drivers[net] = ("cell", name, pin_bit)
                    else:
                        self.loads[net].append(("cell", name, pin_bit))

    def port_bits(self, port):
        if port not in self.netlist.widths:
            return [port]
        first, last = self.netlist.widths[port]
        step = -1 if first >= last else 1
        return [f"{port}[{i}]" for i in range(first, last + step, step)]

    def fail(self, message, example=None):
        self.findings[message].append(example)

    def reference(self, name):
        return self.netlist.instances[name][0]

    def switched(self):
        """Domains with elements, and the element that holds each instance."""
        holder = {}
        for domain, data in self.intent.domains.items():
            if data["top"]:
                continue
            for element in data["elements"]:
                if element in holder:
                    self.fail(f"element {element} is in two power domains")
                holder[element] = domain
        return holder

    def domains(self):
        intent = self.intent
        tops = [name for name, data in intent.domains.items() if data["top"]]
        if len(tops) != 1:
            raise Unreadable(f"expected one domain with -include_scope, found {tops}")
        self.top_domain = tops[0]
        for name, data in intent.domains.items():
            for net in (data.get("power"), data.get("ground")):
                if net not in intent.nets:
                    self.fail(f"domain {name} has supply {net}, which is no supply net")
        for port in intent.ports:
            if port not in intent.port_nets:
                self.fail(f"supply port {port} is connected to no net")

        # Switched elements against the netlist
        self.holder = self.switched()
        names = self.netlist.instances
        self.blocks = {}
        for element, domain in self.holder.items():
            if element in names:
                if self.macros[self.reference(element)]["class"] == "BLOCK":
                    self.blocks[element] = domain
            elif not any(under(name, element) for name in names):
                self.fail(f"{domain} element {element} does not exist in the netlist")
        masters = {self.reference(element) for element in self.blocks}
        for name, (reference, _) in names.items():
            if reference in masters and name not in self.blocks:
                self.fail(f"{name} of {reference} is in no switched domain")
        for name in names:
            for element, domain in self.holder.items():
                if name not in self.blocks and under(name, element):
                    self.fail(f"top cells are inside {domain} element {element}", name)

    def rails(self):
        intent = self.intent
        for pst_name, pst in intent.psts.items():
            for supply in pst["supplies"]:
                if supply not in intent.port_states:
                    self.fail(f"table {pst_name} names {supply}, which has no port states")
            for state, values in pst["states"].items():
                if len(values) != len(pst["supplies"]):
                    self.fail(f"state {state} of {pst_name} does not give one value for each supply")
                    continue
                levels = dict(zip(pst["supplies"], values))
                for supply, level in levels.items():
                    if level not in intent.port_states.get(supply, {}):
                        self.fail(f"state {state} of {pst_name} puts {supply} in {level}, which it does not have")
                off = {supply for supply, level in levels.items()
                       if intent.port_states.get(supply, {}).get(level) == ["off"]}
                top = intent.domains[self.top_domain]
                for net in (top.get("power"), top.get("ground")):
                    if net in off:
                        self.fail(f"state {state} turns off {net} of the always-on domain {self.top_domain}")
                for strategy, data in intent.strategies.items():
                    for key in ("-isolation_power_net", "-isolation_ground_net"):
                        if data.get(key) in off:
                            self.fail(f"state {state} turns off {data[key]}, which supplies {strategy}")

    def coverage(self):
        """Each partition pin bit in exactly one strategy, and every element that a strategy names in the netlist."""
        for strategy in set(self.intent.lib_cells) - set(self.intent.strategies):
            self.fail(f"use_interface_cell names {strategy}, which is no isolation strategy")
        self.isolated = {}
        covered = defaultdict(list)
        for strategy, data in self.intent.strategies.items():
            applies = data.get("-applies_to", "outputs")
            directions = {"outputs": ["OUTPUT"], "inputs": ["INPUT"], "both": ["OUTPUT", "INPUT"]}.get(applies)
            if directions is None:
                raise Unreadable(f"{data['where']}: -applies_to {applies} is not understood")
            targets = [block for block, domain in self.blocks.items() if domain == data["-domain"]]
            elements = data["elements"] or targets
            for element in elements:
                named = element
                element = flat(element)
                block, _, port = element.partition(".") if element not in self.blocks else (element, "", "")
                if block not in targets:
                    self.fail(f"{strategy} names {named}, which is no partition of {data['-domain']}")
                    continue
                pins = self.macros[self.reference(block)]["pins"]
                bits = pin_bits(self.macros[self.reference(block)])
                chosen = [bit for base in bits for bit in bits[base] if not port or port in (base, bit)]
                if not chosen:
                    self.fail(f"{strategy} names {named}, which does not exist")
                    continue
                matching = [bit for bit in chosen if pins[bit]["direction"] in directions]
                if port and not matching:
                    self.fail(f"{strategy} names {named}, which is not one of its {applies}")
                for bit in matching:
                    covered[(block, bit)].append(strategy)

        for block in self.blocks:
            for bit, data in self.macros[self.reference(block)]["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                strategies = covered[(block, bit)]
                kind = "output" if data["direction"] == "OUTPUT" else "input"
                if len(strategies) != 1:
                    self.fail(f"{kind} {block}/{bit} is in {len(strategies)} isolation strategies")
                    continue
                strategy = self.intent.strategies[strategies[0]]
                if strategy.get("-no_isolation"):
                    if kind == "output":
                        self.fail(f"output {block}/{bit} has no isolation ({strategies[0]})")
                    continue
                if kind == "input":
                    self.fail(f"input {block}/{bit} is isolated by {strategies[0]}, which this check does not cover")
                    continue
                self.isolated[(block, bit)] = strategies[0]

    def clamps(self):
        """Forward from each isolated output through buffers to its clamps."""
        self.clamp_list = []
        self.data_buffers = set()
        for (block, bit), strategy in sorted(self.isolated.items()):
            data = self.intent.strategies[strategy]
            net = self.pin_nets.get((block, bit))
            if net is None:
                self.fail(f"output {block}/{bit} is not connected, so it has no clamp")
                continue
            found = []
            frontier, seen = [net], {net}
            while frontier:
                current = frontier.pop()
                for kind, name, pin in self.loads.get(current, []):
                    reference = self.reference(name) if kind == "cell" else None
                    if kind == "cell" and gate(reference) in BUFFERS:
                        self.data_buffers.add(name)
                        following = self.pin_nets.get((name, "Y"))
                        if following not in seen:
                            seen.add(following)
                            frontier.append(following)
                    elif kind == "cell" and reference in self.intent.lib_cells[strategy]:
                        found.append((name, pin))
                    else:
                        target = f"top port {pin}" if kind == "port" else f"{name}/{pin} ({reference})"
                        self.fail(f"partition output reaches {target} other than through its clamp", f"{block}/{bit}")
            if not found:
                self.fail(f"output {block}/{bit} has no clamp of {sorted(self.intent.lib_cells[strategy])}")
            for name, pin in found:
                self.clamp_list.append((name, pin, strategy))
                cell_kind = gate(self.reference(name))
                clamp_value = {"AND": "0", "OR": "1"}.get(cell_kind)
                if clamp_value is None:
                    raise Unreadable(f"clamp cell {self.reference(name)} is neither AND nor OR")
                if data.get("-clamp_value", "0") != clamp_value:
                    self.fail(f"clamps of {strategy} hold {clamp_value}, the strategy says {data.get('-clamp_value')}",
                              name)
                if data.get("-location") != "parent":
                    self.fail(f"{strategy} places its cells in {data.get('-location')}, the clamps are in the parent")
        for name in sorted(self.data_buffers):
            for element in self.holder:
                if under(name, element):
                    self.fail(f"buffer ahead of a clamp is inside switched element {element}", name)

    def signal_source(self, strategy):
        """The netlist register, net or port that stands for a strategy's isolation signal."""
        named = self.intent.strategies[strategy].get("-isolation_signal", "")
        signal = flat(named)
        if not signal:
            self.fail(f"{strategy} has no isolation signal")
            return None
        for name, (reference, _) in self.netlist.instances.items():
            if name == signal or name.startswith(signal + "$"):
                if not any(data["use"] == "CLOCK" for data in self.macros[reference]["pins"].values()):
                    self.fail(f"isolation signal {named} of {strategy} is cell {name}, which is no register")
                    return None
                return ("cell", name, None)
        if signal in self.drivers:
            return ("net", signal, None)
        self.fail(f"isolation signal {named} of {strategy} does not exist in the netlist")
        return None

    def cone(self, net, signal):
        """Sources and evaluation of the logic that drives a net, back to registers, ports or the signal."""
        cells = []
        sources = []

        def walk(bit, depth):
            if depth > 32 or len(cells) > 64:
                raise OverflowError
            if signal and signal[0] == "net" and bit == signal[1]:
                sources.append(("signal", bit))
                return ("source", len(sources) - 1)
            if bit in ("1'b0", "1'b1"):
                return ("constant", bit == "1'b1")
            driver = self.drivers.get(bit)
            if driver is None:
                return ("undriven", bit)
            kind, name, pin = driver
            if kind == "cell":
                reference = self.reference(name)
                macro = self.macros[reference]
                is_register = any(data["use"] == "CLOCK" for data in macro["pins"].values())
                function = gate(reference)
                if not is_register and function is not None:
                    cells.append(name)
                    inputs = [p for p, data in sorted(macro["pins"].items())
                              if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
                    return ("gate", function, [walk(self.pin_nets.get((name, p)), depth + 1) for p in inputs])
                if not is_register and macro["class"] != "BLOCK":
                    return ("unknown", reference)
            key = (kind, name, pin)
            if key not in sources:
                sources.append(key)
            return ("source", sources.index(key))

        tree = walk(net, 0)
        return tree, sources, cells

    @staticmethod
    def evaluate(tree, values):
        kind = tree[0]
        if kind == "constant":
            return tree[1]
        if kind == "source":
            return values[tree[1]]
        if kind == "gate":
            return bool(GATES[tree[1]]([Check.evaluate(child, values) for child in tree[2]]))
        raise ValueError(tree)

    @staticmethod
    def blocked(tree):
        if tree[0] in ("undriven", "unknown"):
            return tree
        for child in tree[2] if tree[0] == "gate" else []:
            found = Check.blocked(child)
            if found:
                return found
        return None

    def controls(self):
        """Each clamp's control against the strategy's isolation signal, test mode allowed to open it."""
        signals = {strategy: self.signal_source(strategy) for strategy in {entry[2] for entry in self.clamp_list}}
        self.control_cells = set()
        for name, data_pin, strategy in self.clamp_list:
            signal = signals[strategy]
            if signal is None:
                continue
            data = self.intent.strategies[strategy]
            pins = [pin for pin, info in self.macros[self.reference(name)]["pins"].items()
                    if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND") and pin != data_pin]
            if len(pins) != 1:
                raise Unreadable(f"clamp {name} has {len(pins) + 1} inputs")
            try:
                tree, sources, cells = self.cone(self.pin_nets.get((name, pins[0])), signal)
            except OverflowError:
                self.fail(f"control of a {strategy} clamp is more than 64 cells deep", name)
                continue
            self.control_cells.update(cells)
            problem = self.blocked(tree)
            if problem:
                self.fail(f"control of a {strategy} clamp reaches {problem[0]} {problem[1]}", name)
                continue
            # A register stands for the signal by Q, or inverted by QN
            test = ("port", self.test_port, self.test_port)
            if signal[0] == "net":
                forms = {("signal", signal[1]): False}
            else:
                forms = {("cell", signal[1], "Q"): False, ("cell", signal[1], "QN"): True}
            others = [source for source in sources if source not in forms and source != test]
            if others:
                names = ", ".join(source[2] if source[0] == "port" else f"{source[1]}/{source[2]}" for source in others)
                self.fail(f"control of {strategy} clamps comes from {names}, not {data['-isolation_signal']}", name)
                continue
            if not any(source in forms for source in sources):
                self.fail(f"control of {strategy} clamps does not depend on {data['-isolation_signal']}", name)
                continue
            active = data.get("-isolation_sense", "high") == "high"
            clamp_low = gate(self.reference(name)) == "AND"
            wrong = False
            for signal_value, test_value in itertools.product((False, True), repeat=2):
                values = [signal_value != forms[source] if source in forms else test_value for source in sources]
                isolate = signal_value == active and not (test_value and test in sources)
                if self.evaluate(tree, values) != (not isolate if clamp_low else isolate):
                    wrong = True
            if wrong:
                sense = data.get("-isolation_sense", "high")
                self.fail(f"control of {strategy} clamps does not isolate when {data['-isolation_signal']} is "
                          f"{sense} (test port {self.test_port} may open them)", name)

    def power(self):
        """Supply pins in the DEF against each instance's domain, or its strategy's for a clamp."""
        intent = self.intent
        pins, everyone = defaultdict(dict), defaultdict(list)
        for net, connections in self.supplies.items():
            if net not in intent.nets:
                self.fail(f"DEF supply net {net} is not in the UPF")
            for instance, pin in connections:
                if instance == "*":
                    everyone[pin].append(net)
                else:
                    pins[instance][pin] = net
        for net in intent.nets - set(self.supplies):
            self.fail(f"UPF supply net {net} is not in the DEF")

        top = intent.domains[self.top_domain]
        wanted = {name: (top.get("power"), top.get("ground"), "cell") for name in self.netlist.instances}
        for name, domain in self.blocks.items():
            wanted[name] = (intent.domains[domain].get("power"), intent.domains[domain].get("ground"), "partition")
        for name, _, strategy in self.clamp_list:
            data = intent.strategies[strategy]
            wanted[name] = (data.get("-isolation_power_net"), data.get("-isolation_ground_net"), "clamp")
        for name, (power, ground, what) in sorted(wanted.items()):
            for pin, info in self.macros[self.reference(name)]["pins"].items():
                if info["use"] in ("POWER", "GROUND"):
                    nets = [pins[name][pin]] if pin in pins[name] else everyone.get(pin, [])
                    want = power if info["use"] == "POWER" else ground
                    if nets != [want]:
                        self.fail(f"{what} {pin} pin is on {', '.join(nets) or 'nothing'}, not {want}", name)
        for domain in set(self.blocks.values()):
            net = intent.domains[domain].get("power")
            for instance, pin in self.supplies.get(net, []):
                if instance not in self.netlist.instances and instance != "*":
                    self.fail(f"DEF cell outside the netlist is on the switched net {net}", instance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--upf", required=True)
    parser.add_argument("--netlist", required=True, help="the top's final netlist, partitions as black boxes")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF, for its supply nets")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and partition LEF files")
    parser.add_argument("--test-port", default="test_mode", help="top input that may also open every clamp")
    args = parser.parse_args()
    print(f"upf_check on {args.upf}, {args.netlist} and {args.def_file}")

    try:
        intent = Intent(read_upf(args.upf))
        macros = read_lef(args.lef)
        netlist = Netlist(args.netlist)
        if args.test_port not in netlist.ports:
            raise Unreadable(f"no top input {args.test_port}")
        supplies = read_def(args.def_file)
        check = Check(intent, netlist, macros, supplies, args.test_port)
        check.domains()
        check.rails()
        check.coverage()
        check.clamps()
        check.controls()
        check.power()
    except Unreadable as error:
        print(f"FAIL cannot check: {error}")
        print("upf_check: cannot check")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL cannot check: {type(error).__name__}: {error}")
        print("upf_check: cannot check")
        sys.exit(1)

    inputs = sum(1 for block in check.blocks for data in macros[check.reference(block)]["pins"].values()
                 if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND"))
    kinds = defaultdict(int)
    for name in check.control_cells:
        kinds[gate(check.reference(name))] += 1
    print(f"partitions in switched domains: {len(check.blocks)} ({', '.join(sorted(check.blocks))})")
    print(f"isolated output bits: {len(check.isolated)}, clamps found: {len(check.clamp_list)}, "
          f"strategies: {len({entry[2] for entry in check.clamp_list})}")
    print(f"input bits without isolation: {inputs}")
    print(f"cells in the clamp controls, the test mode path included: {len(check.control_cells)} "
          f"({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})")
    buffers = sorted(check.data_buffers)
    print(f"buffers between partition outputs and clamps: {len(buffers)}"
          + (f", on the always-on rail and driven by switched outputs ahead of isolation ({', '.join(buffers[:3])}"
             f"{', ...' if len(buffers) > 3 else ''})" if buffers else ""))
    for message, examples in check.findings.items():
        shown = [example for example in examples if example]
        detail = f" ({len(shown)}: {', '.join(shown[:3])}{', ...' if len(shown) > 3 else ''})" if shown else ""
        print(f"FAIL {message}{detail}")
    if check.findings:
        print(f"upf_check: fail, {len(check.findings)} finding{'s' * (len(check.findings) != 1)}")
        sys.exit(1)
    print(f"upf_check: pass, every one of {len(check.isolated)} partition output bits is clamped by an always-on "
          f"cell of its own strategy, closed by the register that the UPF names")


if __name__ == "__main__":
    main()
