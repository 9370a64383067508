"""Reader for the flat gate-level Verilog that the layout tool writes."""

import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def plain(name):
    """An escaped identifier without its backslash."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = {}

    def bits(self, name):
        """Bit names of a port or wire, most significant first."""
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Reader:
    def __init__(self, toks):
        self.toks = toks
        self.at = 0

    def peek(self):
        return self.toks[self.at] if self.at < len(self.toks) else None

    def take(self, expected=None):
        token = self.toks[self.at]
        if expected is not None and token != expected:
            context = " ".join(self.toks[max(0, self.at - 8):self.at + 4])
            raise ValueError(f"expected {expected!r}, found {token!r} near: {context}")
        self.at += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bit names of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if "'" in name:
            width, value = name.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        name = plain(name)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(plain(self.take()))
        self.skip_statement()
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = plain(self.take())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.ports[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                for target, source in zip(left, right):
                    module.assigns[target] = source
            else:
                instance = Instance(token, plain(self.take()))
                self.take("(")
                while self.peek() == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances[instance.name] = instance


def read(path):
    """Modules of a netlist file by name."""
    reader = Reader(tokens(Path(path).read_text()))
    modules = {}
    while reader.peek() is not None:
        if reader.peek() == "module":
            module = reader.module()
            modules[module.name] = module
        else:
            reader.take()
    return modules


def cell_ports(files):
    """Port directions of every module in Verilog model files, by module name."""
    ports = {}
    header = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\))?\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
    for path in files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for name, port_list, body in header.findall(text):
            directions = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                for port in re.findall(r"\b([A-Za-z_]\w*)\b", re.sub(r"\[[^\]]*\]|\blogic\b|\bwire\b|\breg\b", "",
                                                                       declaration.group(2))):
                    directions[port] = declaration.group(1)
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)",
                                           port_list):
                directions[declaration.group(2)] = declaration.group(1)
            ports[name] = directions
    return ports
