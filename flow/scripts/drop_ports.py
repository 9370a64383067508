#!/usr/bin/env python3
"""A copy of a flat netlist without some output ports, which become inner wires."""
import re
import sys
from pathlib import Path


def main():
    netlist, names = Path(sys.argv[1]).read_text(), sys.argv[2:]
    for name in names:
        inner = f"{name}_inner"
        netlist = re.sub(rf"(?<![\w\\$]){name}(?![\w$])", inner, netlist)
        netlist, count = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{inner}\s*;)", r"\1wire\2", netlist, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output {name}")
        header = re.search(r"module\s+[\w$]+\s*\((.*?)\);", netlist, flags=re.S)
        ports = [port.strip() for port in header.group(1).split(",") if port.strip() != inner]
        netlist = netlist[:header.start(1)] + ", ".join(ports) + netlist[header.end(1):]
    sys.stdout.write(netlist)


if __name__ == "__main__":
    main()
