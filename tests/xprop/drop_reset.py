"""Copy of a netlist in which the flop behind one output has no reset and holds its value."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, help="port whose flop loses its reset")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    module = netlist.read(arguments.netlist)[arguments.top]
    drivers = {}
    for instance in module.instances.values():
        for pin in ("Y", "QN"):
            for bit in instance.pins.get(pin, []):
                drivers[bit] = instance

    # Back through buffers and inverters to the flop
    net = arguments.output
    while net in module.assigns:
        net = module.assigns[net]
    instance = drivers.get(net)
    while instance is not None and re.match(r"(BUF|HB|INV)", instance.cell):
        net = instance.pins["A"][0]
        instance = drivers.get(net)
    if instance is None or not re.match(r"(SDFH|DFFHQN)", instance.cell):
        sys.exit(f"drop reset: {arguments.output} does not come from a flop through buffers and inverters")

    # The flop takes its own value back through an inverter, since it has only QN
    text = Path(arguments.netlist).read_text()
    name = re.escape("\\" + instance.name if not re.fullmatch(r"\w+", instance.name) else instance.name)
    flop = re.search(rf"^\s*{re.escape(instance.cell)}\s+{name}\s*\((.*?)\);", text, re.S | re.M)
    connections, count = re.subn(r"\.D\([^)]*\)", ".D(held_value)", flop.group(1))
    if count != 1:
        sys.exit(f"drop reset: {instance.name} has {count} D pins")
    quiet_output = instance.pins["QN"][0]
    hold = f" wire held_value;\n INVx1_ASAP7_75t_R held_value_inverter (.A({quiet_output}), .Y(held_value));\n"
    start, end = flop.span(1)
    text = text[:start] + connections + text[end:]
    ending = text.rindex("endmodule")
    Path(arguments.out).write_text(text[:ending] + hold + text[ending:])
    print(f"drop reset: {instance.name} behind {arguments.output} holds its value")


if __name__ == "__main__":
    main()
