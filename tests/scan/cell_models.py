"""Simulation models for the low and super-low Vt cells of netlists.

The kit's Verilog models cover the regular-Vt cells only. Each other Vt's cell
has the same function as its regular-Vt twin, so it is written here as a thin
module around that twin.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models: the kit's and our own")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    ports = netlist.cell_ports(arguments.models)
    used = set()
    defined = set()
    for path in arguments.netlists:
        for module in netlist.read(path).values():
            defined.add(module.name)
            used.update(instance.cell for instance in module.instances.values())

    lines = []
    missing = []
    for cell in sorted(used - defined):
        if cell in ports:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin == cell or twin not in ports:
            missing.append(cell)
            continue
        pins = ports[twin]
        lines.append(f"module {cell} ({', '.join(pins)});")
        for pin, direction in pins.items():
            lines.append(f"  {direction} {pin};")
        connections = ", ".join(f".{pin}({pin})" for pin in pins)
        lines.append(f"  {twin} regular ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit(f"cell models: no model for {', '.join(missing)}")
    Path(arguments.out).write_text("\n".join(lines))
    print(f"cell models: {sum(line.startswith('module') for line in lines)} other-Vt cells")


if __name__ == "__main__":
    main()
