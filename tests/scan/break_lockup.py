"""Copies of a netlist with one lock-up latch clocked from the flop that it feeds, and with one bypassed."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PASSING = re.compile(r"^(BUF|HB)")
OUTPUTS = {"Y", "Q", "QN", "GCLK"}


def statement(text, name):
    """Span of one instance statement, found by its name."""
    pattern = re.compile(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);\n", re.S | re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"break: no statement for {name}")
    return found


def connection(found, pin):
    """Text of one pin's connection in an instance statement, as the netlist writes it."""
    match = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]", found.group(0), re.S)
    if not match:
        sys.exit(f"break: no pin {pin} in: {found.group(0)[:120]}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--wrong-clock", required=True, help="copy whose latch takes the next flop's clock")
    parser.add_argument("--bypassed", required=True, help="copy whose latch is left out of its link")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    module = netlist.read(arguments.netlist)[arguments.top]
    latches = sorted(name for name, instance in module.instances.items() if instance.cell.startswith("DLL"))
    if not latches:
        sys.exit(f"break: {arguments.netlist} has no lock-up latch")
    latch = module.instances[latches[len(latches) // 2]]

    # The flop that the latch feeds, forward through buffers
    loads = {}
    for instance in module.instances.values():
        for pin, bits in instance.pins.items():
            if pin in OUTPUTS:
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((instance, pin))
    net = latch.pins["Q"][0]
    capture = None
    for _ in range(64):
        sinks = loads.get(net, [])
        if len(sinks) != 1:
            break
        instance, pin = sinks[0]
        if pin == "SI":
            capture = instance
            break
        if not PASSING.match(instance.cell) or pin != "A":
            break
        net = instance.pins["Y"][0]
    if capture is None:
        sys.exit(f"break: {latch.name} feeds no scan input through buffers alone")

    # Clocked from the capturing flop's clock net
    found = statement(text, latch.name)
    capture_clock = connection(statement(text, capture.name), "CLK")
    changed = found.group(0).replace(f".CLK({connection(found, 'CLK')})", f".CLK({capture_clock})")
    Path(arguments.wrong_clock).write_text(text[:found.start()] + changed + text[found.end():])
    print(f"break: {latch.name} clocked from {capture.name}'s clock net {capture.pins['CLK'][0]}")

    # Bypassed: the latch's output net joined to its input
    bypass = f"  assign {connection(found, 'Q')} = {connection(found, 'D')};\n"
    Path(arguments.bypassed).write_text(text[:found.start()] + bypass + text[found.end():])
    print(f"break: {latch.name} bypassed on the way to {capture.name}")


if __name__ == "__main__":
    main()
