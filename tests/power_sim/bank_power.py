"""Rail tasks and clamp monitor for the power simulation of the top's netlist.

rail_off() drives every output of each bank partition unknown and makes every
flop and macro word of the partitions unknown. rail_on() releases the outputs,
so that they show the unknown state until the bank reset and clear mend it.
clamp_outputs gathers the outputs of the clamp cells in the top, those of the
bank scan outputs apart with their enables, and the script checks that the
clamps cover every bank output bit.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import netlist  # noqa: E402

FLOP = re.compile(r"^(SDFH|DFFHQN)x\d_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram")
CELL_OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STATE = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")


def reference(name):
    """A hierarchical name part, escaped where it needs it."""
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="netlist of lyndhurst_atc")
    parser.add_argument("--bank", required=True, help="netlist of atc_bank")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = netlist.read(arguments.top)["lyndhurst_atc"]
    bank = netlist.read(arguments.bank)["atc_bank"]
    banks = sorted(name for name, instance in top.instances.items() if instance.cell == "atc_bank")
    if banks != [f"u_bank{index}" for index in range(8)]:
        sys.exit(f"bank power: expected u_bank0 to u_bank7, found {banks}")

    outputs = [port for port, direction in bank.ports.items() if direction == "output"]
    output_bits = sum(len(bank.bits(port)) for port in outputs)

    # Every bank output bit must reach exactly one clamp cell and nothing else
    clamp_cells = {name: instance for name, instance in top.instances.items()
                   if re.fullmatch(r"u_clamp\d\.g_bit\[\d+\]\.u_and", name)}
    loads = {}
    for name, instance in top.instances.items():
        for pin, bits in instance.pins.items():
            if instance.cell == "atc_bank" and bank.ports.get(pin) == "output" or pin in CELL_OUTPUTS:
                continue
            for bit in bits:
                loads.setdefault(bit, []).append((name, pin))
    # A buffer ahead of a clamp lets no unknown through, but it sits on the always-on rail with an
    # input that floats while the banks are off, so it is reported.
    faults = []
    buffered = []
    scan_clamps = []
    for name in banks:
        for port in outputs:
            for bit in top.instances[name].pins.get(port, []):
                sinks = loads.get(bit, [])
                while len(sinks) == 1 and re.match(r"(BUF|HB)", top.instances[sinks[0][0]].cell):
                    buffered.append(f"{name}.{port} ({bit}) through {sinks[0][0]}")
                    sinks = loads.get(top.instances[sinks[0][0]].pins["Y"][0], [])
                if len(sinks) != 1 or sinks[0][0] not in clamp_cells or sinks[0][1] != "A":
                    faults.append(f"{name}.{port} bit {bit} drives {sinks}")
                elif port == "scan_out":
                    scan_clamps.append(sinks[0][0])
    for path in buffered:
        print(f"NOTE buffer ahead of a clamp: {path}")
    if len(clamp_cells) != 8 * output_bits:
        faults.append(f"{len(clamp_cells)} clamp cells for {8 * output_bits} bank output bits")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        sys.exit(f"bank power: {len(faults)} faults in the clamps")

    # State of a partition: its flops and macros
    flops = []
    macros = []
    for name, instance in bank.instances.items():
        if FLOP.match(instance.cell):
            inner = "" if instance.cell.endswith("_R") else ".regular"
            flops.append(f"{reference(name)}{inner}")
        elif MACRO.match(instance.cell):
            macros.append(reference(name))
        elif STATE.match(instance.cell):
            sys.exit(f"bank power: no way to lose the state of {name} ({instance.cell})")

    # The clamps of the scan outputs, apart, with their enables
    functional = sorted(set(clamp_cells) - set(scan_clamps))
    lines = []
    for wire, names, pin in (("clamp_outputs", functional, "Y"), ("scan_clamp_outputs", scan_clamps, "Y"),
                             ("scan_clamp_opens", scan_clamps, "B")):
        lines.append(f"wire [{len(names) - 1}:0] {wire} = {{")
        lines += [f"  dut.{reference(name)}.{pin}," for name in names]
        lines[-1] = lines[-1].rstrip(",")
        lines += ["};", ""]

    # A change of a kit flop's notifier makes the flop unknown, and a macro write at an unknown
    # address spoils every word
    lines += ["task automatic rail_off();"]
    for name in banks:
        for port in outputs:
            lines.append(f"  force dut.{name}.{port} = 'x;")
    for name in banks:
        for flop in flops:
            lines.append(f"  dut.{name}.{flop}.notifier = dut.{name}.{flop}.notifier !== 1'b0 ? 1'b0 : 1'b1;")

    pins = {"ce_in": "1'b1", "we_in": "1'bx", "addr_in": "'x", "clk": "1'b0"}
    macro_pins = [f"dut.{name}.{macro}.{pin}" for name in banks for macro in macros for pin in pins]
    lines += [f"  force {pin} = {pins[pin.rsplit('.', 1)[1]]};" for pin in macro_pins]
    lines.append("  #0.1;")
    lines += [f"  force {pin} = 1'b1;" for pin in macro_pins if pin.endswith(".clk")]
    lines.append("  #0.1;")
    lines += [f"  release {pin};" for pin in macro_pins]
    lines += ["endtask", "", "task automatic rail_on();"]
    for name in banks:
        for port in outputs:
            lines.append(f"  release dut.{name}.{port};")
    lines += ["endtask", ""]

    Path(arguments.out).write_text("\n".join(lines))
    print(f"bank power: {len(banks)} banks, {len(outputs)} outputs ({output_bits} bits), {len(flops)} flops and "
          f"{len(macros)} macros each, {len(clamp_cells)} clamp cells")


if __name__ == "__main__":
    main()
