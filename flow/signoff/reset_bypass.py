#!/usr/bin/env python3
"""Test bypass of each reset synchroniser in a structural netlist, judged with the test mode off."""
import argparse
import gzip
import itertools
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from upf_check import Netlist, Unreadable

STAGE = re.compile(r"(?P<sync>.+)\.stage(?P<stage>[12])(?:\$.*)?")
MAX_FREE_INPUTS = 12


# Liberty functions
# Operators by rising precedence: + and |, then ^, then * and & (or a space), then ! and a trailing '.
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w.\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = [match.group(1) or match.group(2) or match.group(3) for match in EXPRESSION_TOKEN.finditer(text)]
    tokens = [token for token in tokens if token and not token.isspace()]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def exclusive():
        term = product()
        while peek() == "^":
            take()
            term = ("xor", [term, product()])
        return term

    def product():
        factors = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(factor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor():
        token = take() if peek() is not None else None
        if token == "!":
            term = ("not", factor())
        elif token == "(":
            term = either()
            if peek() != ")":
                raise Unreadable(f"Liberty function {text!r}: unbalanced parentheses")
            take()
        elif token in ("0", "1"):
            term = ("const", token == "1")
        elif token is not None and re.fullmatch(r"[A-Za-z_][\w.\[\]]*", token):
            term = ("var", token)
        else:
            raise Unreadable(f"Liberty function {text!r} is not understood")
        while peek() == "'":
            take()
            term = ("not", term)
        return term

    tree = either()
    if position != len(tokens):
        raise Unreadable(f"Liberty function {text!r} is not understood")
    return tree


def evaluate(tree, values):
    kind, body = tree
    if kind == "var":
        return values[body]
    if kind == "const":
        return body
    if kind == "not":
        return not evaluate(body, values)
    if kind == "and":
        return all(evaluate(term, values) for term in body)
    if kind == "or":
        return any(evaluate(term, values) for term in body)
    return evaluate(body[0], values) != evaluate(body[1], values)


def variables(tree):
    kind, body = tree
    if kind == "var":
        return {body}
    if kind == "const":
        return set()
    if kind == "not":
        return variables(body)
    return set().union(*(variables(term) for term in body))


# Liberty reader
# Only the cells that the netlist uses are parsed, each from its own text.
LIBERTY_ITEM = re.compile(r"(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*(\"[^\"]*\"|[^;\n]*?)\s*;")
STATE_GROUPS = ("ff", "latch", "statetable")


class Cell:
    def __init__(self, name, text):
        self.name = name
        self.pins, self.state = {}, None
        stack = []
        for match in LIBERTY_ITEM.finditer(text):
            group, arguments, attribute, value = match.groups()
            if group:
                stack.append((group, arguments.strip().strip('"')))
                if group == "pin" and len(stack) == 2:
                    self.pins[stack[-1][1]] = {}
                elif group in STATE_GROUPS and len(stack) == 2:
                    names = [name.strip().strip('"') for name in arguments.split(",")]
                    self.state = {"kind": group, "names": names}
            elif attribute:
                if len(stack) != 2:
                    continue
                kind, label = stack[-1]
                value = value.strip('"')
                if kind == "pin" and attribute in ("direction", "function"):
                    self.pins[label][attribute] = value
                elif kind in STATE_GROUPS and attribute in ("next_state", "clear", "preset", "clocked_on",
                                                            "data_in", "enable"):
                    self.state[attribute] = parse_function(value)
            else:
                if not stack:
                    raise Unreadable(f"Liberty cell {name}: unbalanced braces")
                stack.pop()
                if not stack:
                    break
        self.functions = {pin: parse_function(data["function"]) for pin, data in self.pins.items()
                          if data.get("direction") == "output" and "function" in data}

    def direction(self, pin):
        return self.pins.get(re.sub(r"\[\d+\]$", "", pin), {}).get("direction")

    def asynchronous_pins(self):
        """Pins that clear or preset the register without the clock."""
        if self.state is None:
            return set()
        return set().union(*(variables(self.state[key]) for key in ("clear", "preset") if key in self.state))

    def buffer(self):
        """(input pin, inverted) for a one-input cell whose output is that input or its complement."""
        inputs = [pin for pin, data in self.pins.items() if data.get("direction") == "input"]
        if self.state is not None or len(self.functions) != 1 or len(inputs) != 1:
            return None
        tree = next(iter(self.functions.values()))
        if tree == ("var", inputs[0]):
            return inputs[0], False
        if tree == ("not", ("var", inputs[0])):
            return inputs[0], True
        return None

    def output_sense(self, pin):
        """True when a register output follows its data, False when it is the complement."""
        if self.state is None or self.state["kind"] != "ff" or "next_state" not in self.state:
            raise Unreadable(f"{self.name} is no flip-flop with a next_state")
        data = [name for name in variables(self.state["next_state"]) if name == "D"]
        if not data:
            data = sorted(variables(self.state["next_state"]))
        if len(data) != 1:
            raise Unreadable(f"{self.name}: cannot tell the data pin in its next_state")
        stored = {value: evaluate(self.state["next_state"], defaultdict(bool, {data[0]: value})) for value in (0, 1)}
        if stored[0] == stored[1]:
            raise Unreadable(f"{self.name}: next_state does not follow {data[0]} with the other inputs low")
        state, complement = (self.state["names"] + [None])[:2]
        outputs = {}
        for value in (0, 1):
            levels = {state: stored[value], complement: not stored[value]}
            outputs[value] = evaluate(self.functions[pin], levels)
        if outputs[0] == outputs[1]:
            raise Unreadable(f"{self.name}/{pin} does not follow the stored state")
        return outputs[1]


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)]
        if not starts:
            raise Unreadable(f"{path}: no cells")
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            if name in wanted and name not in cells:
                cells[name] = Cell(name, text[start:end])
    return cells


class Design:
    def __init__(self, path, netlist, cells, resets, test_port):
        self.path, self.cells, self.resets, self.test_port = path, cells, resets, test_port
        self.instances = netlist.instances
        alias = dict(netlist.assigns)

        def canonical(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        # Connectivity
        self.ports = {}
        for port, direction in netlist.ports.items():
            if port in netlist.widths:
                first, last = netlist.widths[port]
                step = -1 if first >= last else 1
                bits = [f"{port}[{index}]" for index in range(first, last + step, step)]
            else:
                bits = [port]
            for bit in bits:
                self.ports[canonical(bit)] = direction
        for port in resets + [test_port]:
            if self.ports.get(port) != "input":
                raise Unreadable(f"{path}: no input port {port}")
        self.pin_nets = {}
        self.connections = defaultdict(list)
        for name, (reference, pins) in self.instances.items():
            for pin, bits in pins.items():
                for index, net in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    net = canonical(net)
                    self.pin_nets[(name, pin_bit)] = net
                    self.connections[net].append((name, pin_bit))

    def cell(self, name):
        return self.cells.get(self.instances[name][0])

    def describe(self, name, pin=None):
        where = f"{name}/{pin}" if pin else name
        return f"{where} ({self.instances[name][0]})"

    def driver(self, net):
        """('port', name), ('const', value) or (instance, pin); an unknown cell on the net stops the check."""
        if re.fullmatch(r"1'b[01]", net):
            return "const", net.endswith("1")
        if self.ports.get(net) == "input":
            return "port", net
        found, unknown = [], []
        for name, pin in self.connections[net]:
            cell = self.cell(name)
            if cell is None:
                unknown.append(name)
            elif cell.direction(pin) == "output":
                found.append((name, pin))
        if len(found) == 1:
            return found[0]
        if unknown and not found:
            raise Unreadable(f"{self.describe(unknown[0])} has no Liberty cell, so the driver of {net} is unknown")
        raise Unreadable(f"net {net} has {len(found)} drivers")

    def resolve(self, net):
        """The source net behind buffers and inverters, and whether an odd number of inverters stands between."""
        inverted, seen = False, set()
        while net not in seen:
            seen.add(net)
            name, pin = self.driver(net)
            if name in ("port", "const"):
                break
            buffer = self.cell(name).buffer()
            if buffer is None:
                break
            net = self.pin_nets.get((name, buffer[0]))
            if net is None:
                raise Unreadable(f"{self.describe(name, buffer[0])} is not connected")
            inverted ^= buffer[1]
        return net, inverted

    def loads(self, net):
        """Pins that a net reaches through buffers and inverters, with the inversion on the way."""
        found, frontier, seen = [], deque([(net, False)]), {net}
        while frontier:
            current, inverted = frontier.popleft()
            for name, pin in self.connections[current]:
                cell = self.cell(name)
                if cell is not None and cell.direction(pin) == "output":
                    continue
                buffer = cell.buffer() if cell is not None else None
                if buffer is not None:
                    output = self.pin_nets.get((name, next(iter(cell.functions))))
                    if output is not None and output not in seen:
                        seen.add(output)
                        frontier.append((output, inverted ^ buffer[1]))
                    continue
                found.append((name, pin, inverted))
        return found

    def registers_reached(self, name):
        """Register and macro pins that a combinational cell's output reaches through logic."""
        reached, frontier, seen = set(), deque([name]), {name}
        while frontier:
            current = frontier.popleft()
            for pin in self.cell(current).functions:
                net = self.pin_nets.get((current, pin))
                for load, load_pin in self.connections.get(net, []) if net else []:
                    cell = self.cell(load)
                    if cell is None or cell.state is not None:
                        reached.add((load, load_pin))
                    elif load not in seen and cell.direction(load_pin) == "input" and cell.functions:
                        seen.add(load)
                        frontier.append(load)
        return reached

    # Synchronisers
    def synchronisers(self):
        """Stage registers grouped by synchroniser, for those cleared by a raw reset port."""
        groups = defaultdict(dict)
        for name in self.instances:
            match = STAGE.fullmatch(name)
            cell = self.cell(name) if match else None
            if cell is not None and cell.state is not None:
                groups[match.group("sync")].setdefault(match.group("stage"), []).append(name)
        found = {}
        for sync, stages in groups.items():
            resets = set()
            for name in itertools.chain(*stages.values()):
                for pin in self.cell(name).asynchronous_pins():
                    net = self.pin_nets.get((name, pin))
                    if net is not None and self.resolve(net)[0] in self.resets:
                        resets.add(self.resolve(net)[0])
            if not resets:
                continue
            if len(resets) > 1:
                raise Unreadable(f"synchroniser {sync} is cleared by {sorted(resets)}")
            if sorted(stages) != ["1", "2"] or any(len(names) != 1 for names in stages.values()):
                raise Unreadable(f"synchroniser {sync} has stage registers {sorted(stages.items())}")
            found[sync] = {"reset": resets.pop(), "stage1": stages["1"][0], "stage2": stages["2"][0]}
        return found


def judge(design, findings):
    """Findings for each raw reset, and the counts for the summary line."""
    synchronisers = design.synchronisers()
    counts = {"synchronisers": len(synchronisers), "clear pins": 0, "bypass cells": 0, "other loads": 0}

    # Each stage-2 output net, as the register's data or its complement
    stage2_nets = {}
    for sync, data in synchronisers.items():
        register = data["stage2"]
        cell = design.cell(register)
        for pin in cell.functions:
            net = design.pin_nets.get((register, pin))
            if net is not None:
                stage2_nets[net] = (sync, cell.output_sense(pin))

    for reset in design.resets:
        own = {sync for sync, data in synchronisers.items() if data["reset"] == reset}
        if not own:
            raise Unreadable(f"no reset synchroniser is cleared by {reset}")
        clear_pins = {(synchronisers[sync][stage], pin) for sync in own for stage in ("stage1", "stage2")
                      for pin in design.cell(synchronisers[sync][stage]).asynchronous_pins()}

        # Pins other than the synchronisers' clears, by cell
        others = defaultdict(list)
        for name, pin, _ in design.loads(reset):
            if (name, pin) in clear_pins:
                counts["clear pins"] += 1
            else:
                others[name].append(pin)

        bypassed = set()
        for name, pins in sorted(others.items()):
            cell = design.cell(name)
            combinational = cell is not None and cell.state is None and bool(cell.functions)
            sources = {}
            if combinational:
                sources = {input_pin: design.resolve(design.pin_nets[(name, input_pin)])
                           for input_pin in set().union(*map(variables, cell.functions.values()))
                           if (name, input_pin) in design.pin_nets}
            syncs = {stage2_nets[net][0] for net, _ in sources.values() if net in stage2_nets} & own
            if len(syncs) == 1:
                sync = syncs.pop()
                bypassed.add(sync)
                counts["bypass cells"] += 1
                sense = bypass_check(design, name, cell, sources, reset, sync, stage2_nets, findings)
                if sense:
                    print(f"{design.path}: {sync}: test bypass {design.describe(name)} equals {sense} "
                          f"with {design.test_port}=0")
                continue

            counts["other loads"] += 1
            if syncs:
                findings.append(f"{reset} reaches {design.describe(name)}, which takes the stage-2 outputs of "
                                f"{sorted(syncs)}")
                continue
            beyond = ""
            reached = design.registers_reached(name) if combinational else set()
            if reached:
                first = sorted(reached)[0]
                beyond = f", and through logic {len(reached)} register pins ({design.describe(*first)} first)"
            findings.append(f"{reset} reaches {design.describe(name, '/'.join(sorted(pins)))}, which is neither a "
                            f"clear pin of its synchronisers nor a test bypass{beyond}")
        for sync in sorted(own - bypassed):
            findings.append(f"synchroniser {sync} has no test bypass cell that {reset} reaches")
    return counts


def bypass_check(design, name, cell, sources, reset, sync, stage2_nets, findings):
    """With the test port low, the cell's output must be the stage-2 register's data or its complement."""
    if len(cell.functions) != 1:
        raise Unreadable(f"{design.describe(name)} has {len(cell.functions)} outputs")
    output, tree = next(iter(cell.functions.items()))

    # Each input pin as a literal of one source
    literals, free = {}, []
    for pin in variables(tree):
        if pin not in sources:
            raise Unreadable(f"{design.describe(name, pin)} is not connected")
        net, inverted = sources[pin]
        driver = design.driver(net)
        if net == design.test_port:
            literals[pin] = ("const", inverted)
        elif driver[0] == "const":
            literals[pin] = ("const", driver[1] ^ inverted)
        elif net in stage2_nets and stage2_nets[net][0] == sync:
            literals[pin] = ("stage2", inverted ^ (not stage2_nets[net][1]))
        elif net == reset:
            literals[pin] = ("reset", inverted)
        else:
            constant = None
            if driver[0] != "port":
                function = design.cell(driver[0]).functions.get(driver[1])
                if function is not None and not variables(function):
                    constant = evaluate(function, {})
            if constant is not None:
                literals[pin] = ("const", constant ^ inverted)
            else:
                literals[pin] = (net, inverted)
                free.append(net)
    free = sorted(set(free))
    if len(free) > MAX_FREE_INPUTS:
        raise Unreadable(f"{design.describe(name)} has {len(free)} other inputs, too many to enumerate")

    # Every value of the raw reset, the stage-2 data and any other source
    names = ["reset", "stage2"] + free
    results = {}
    for values in itertools.product((False, True), repeat=len(names)):
        level = dict(zip(names, values))
        pins = {pin: polarity if source == "const" else level[source] ^ polarity
                for pin, (source, polarity) in literals.items()}
        results[values] = evaluate(tree, pins)
    if all(result == values[1] for values, result in results.items()):
        return "stage2"
    if all(result != values[1] for values, result in results.items()):
        return "the complement of stage2"

    # An example where the raw reset moves the output, or else one where the output is off
    moving = [values for values in results if not values[0] and results[values] != results[(True,) + values[1:]]]
    example = moving[0] if moving else next(values for values, result in results.items() if result != values[1])
    level = ", ".join(f"{key}={int(value)}" for key, value in zip([reset, "stage2"] + free, example))
    reason = f"{reset} reaches its output" if moving else "its output does not follow stage2"
    findings.append(f"test bypass {design.describe(name)} of {sync} is not stage2 with {design.test_port}=0, "
                    f"{reason} ({level} gives {output}={int(results[example])})")
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="flat structural netlists to judge")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files (.lib or .lib.gz)")
    parser.add_argument("--reset", nargs="+", required=True, help="raw reset ports")
    parser.add_argument("--test-port", required=True)
    args = parser.parse_args()

    # Liberty once for every netlist
    try:
        netlists = {path: Netlist(path) for path in args.netlist}
        wanted = {reference for netlist in netlists.values() for reference, _ in netlist.instances.values()}
        cells = read_liberty(args.liberty, wanted)
    except (Unreadable, OSError) as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(2)

    total = 0
    for path, netlist in netlists.items():
        findings = []
        try:
            counts = judge(Design(path, netlist, cells, args.reset, args.test_port), findings)
        except Unreadable as error:
            print(f"FAIL {path}: cannot check: {error}")
            print(f"reset_bypass: {path} not checked")
            sys.exit(2)
        for finding in findings:
            print(f"FAIL {path}: {finding}")
        total += len(findings)
        summary = ", ".join(f"{value} {key}" for key, value in counts.items())
        print(f"reset_bypass: {path}: {summary}, {len(findings)} findings")
    if total:
        sys.exit(1)


if __name__ == "__main__":
    main()
