"""Scan chains of a netlist, traced from each scan_out bit back to its scan_in bit.

Each step goes from a flop's QN back to its SI (D for the plain stage flops of
the top), through buffers, inverters, lock-up latches and gates whose other
inputs are no scan path, and through a hardened block by the chains traced in
its own netlist. The result is written as localparams for the shift testbench.

With --lockups, every link between two scan flops of the traced level whose
clocks come from different clock gates must pass a lock-up latch clocked from
the launching flop's gate, and a latch stands only between two such flops.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

POSITIVE = re.compile(r"^(AND|OR|AO|OA)\d")
NEGATIVE = re.compile(r"^(NAND|NOR|AOI|OAI)\d")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINV)")
LOCKUP = re.compile(r"^DLL")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


def base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


class Chain:
    def __init__(self, index):
        self.index = index
        self.source = None
        self.flops = []
        self.inverts = False
        self.fault = None
        self.lockups = 0
        self.lockup_faults = []


class Tracer:
    def __init__(self, module, ports, blocks, lockups=False):
        self.module = module
        self.ports = ports
        self.blocks = blocks
        self.lockups = lockups
        self.drivers = {}
        for instance in module.instances.values():
            directions = blocks[instance.cell].directions if instance.cell in blocks else ports.get(instance.cell, {})
            for pin, bits in instance.pins.items():
                if directions.get(pin) == "output":
                    for position, bit in enumerate(reversed(bits)):
                        self.drivers[bit] = (instance, pin, position)

    def driver(self, net):
        """Instance, pin and bit that drive a net, following assignments."""
        while net in self.module.assigns:
            net = self.module.assigns[net]
        return net, self.drivers.get(net)

    def clock_root(self, instance):
        """Clock gate or port that clocks an instance, back through the clock tree's buffers and
        inverters, with the number of inversions on the way."""
        net = instance.pins["CLK"][0] if instance.pins.get("CLK") else ""
        inversions = 0
        for _ in range(256):
            net, found = self.driver(net)
            if found is None:
                return net, inversions % 2
            source, _, _ = found
            name = base(source.cell)
            if CLOCK_GATE.match(name) or source.cell in self.blocks:
                return source.name, inversions % 2
            if not (PASSING.match(name) or INVERTING.match(name)):
                return source.name, inversions % 2
            inversions += bool(INVERTING.match(name))
            net = source.pins["A"][0]
        return net, inversions % 2

    def check_link(self, chain, launch, latch, capture):
        """Lock-up rule for one link from a launching flop to a capturing flop of this level."""
        if not self.lockups:
            return
        launch_root = self.clock_root(launch)
        capture_root = self.clock_root(capture)
        if latch is None:
            if launch_root != capture_root:
                chain.lockup_faults.append(
                    f"{launch.name} ({launch_root[0]}) to {capture.name} ({capture_root[0]}) has no lock-up latch")
            return
        latch_root = self.clock_root(latch)
        if latch_root != launch_root:
            chain.lockup_faults.append(
                f"lock-up latch {latch.name} is clocked from {latch_root[0]}, not from {launch_root[0]} "
                f"of {launch.name}")

    def check_stray(self, chain, latch):
        """A lock-up latch at a chain's end or beside a block or stage flop joins no two gates."""
        if latch is not None and self.lockups:
            chain.lockup_faults.append(f"lock-up latch {latch.name} is not between two flops")

    def on_scan_path(self, net, gates=0):
        """Whether a net comes from a flop, a block's scan output or a scan input through buffers and
        gates, such as a clamp or a stage register's reset, whose other inputs hold still in shift."""
        for _ in range(64):
            net, found = self.driver(net)
            if found is None:
                return re.fullmatch(r"scan_in\[\d+\]", net) is not None
            instance, pin, _ = found
            if instance.cell in self.blocks:
                return pin == "scan_out"
            name = base(instance.cell)
            if name.startswith(("SDFH", "DFFHQN")) or LATCH.match(name):
                return True
            if (POSITIVE.match(name) or NEGATIVE.match(name)) and gates > 0:
                inputs = [bits[0] for pin_name, bits in instance.pins.items()
                          if self.ports[instance.cell].get(pin_name) == "input" and bits]
                return any(self.on_scan_path(bit, gates - 1) for bit in inputs)
            if not (PASSING.match(name) or INVERTING.match(name)):
                return False
            net = instance.pins["A"][0]
        return False

    def trace(self, index):
        chain = Chain(index)
        net = f"scan_out[{index}]"
        # The flop of this level that the current link feeds, and the latch met on the way back
        capture = None
        latch = None
        while True:
            net, found = self.driver(net)
            if found is None:
                match = re.fullmatch(r"scan_in\[(\d+)\]", net)
                if match:
                    chain.source = int(match.group(1))
                else:
                    chain.fault = f"net {net} has no driver"
                self.check_stray(chain, latch)
                break
            instance, pin, position = found
            name = base(instance.cell)
            follow = "A"

            if instance.cell in self.blocks:
                inner = self.blocks[instance.cell].chains[position]
                if pin != "scan_out" or inner.source is None:
                    chain.fault = f"{instance.name}.{pin}[{position}] is no complete chain"
                    break
                self.check_stray(chain, latch)
                capture = None
                latch = None
                chain.flops += [f"{instance.name}.{flop}" for flop in inner.flops]
                chain.inverts ^= inner.inverts
                net = list(reversed(instance.pins["scan_in"]))[inner.source]
            elif name.startswith("SDFH"):
                if capture is not None:
                    self.check_link(chain, instance, latch, capture)
                else:
                    self.check_stray(chain, latch)
                capture = instance
                latch = None
                chain.flops.append(instance.name)
                chain.inverts ^= True
                follow = "SI"
                net = instance.pins["SI"][0] if instance.pins.get("SI") else ""
            elif name.startswith("DFFHQN"):
                self.check_stray(chain, latch)
                capture = None
                latch = None
                follow = "D"
                chain.flops.append(instance.name)
                chain.inverts ^= True
                net = instance.pins["D"][0]
            elif LATCH.match(name):
                # A lock-up latch is open while its clock is low, so it adds no shift cycle
                if not LOCKUP.match(name):
                    chain.fault = f"{instance.name} ({instance.cell}) is open while its clock is high"
                    break
                if latch is not None:
                    chain.fault = f"{instance.name} and {latch.name} are two latches on one link"
                    break
                latch = instance
                chain.lockups += 1
                follow = "D"
                net = instance.pins["D"][0] if instance.pins.get("D") else ""
            elif PASSING.match(name) or INVERTING.match(name):
                chain.inverts ^= bool(INVERTING.match(name))
                net = instance.pins["A"][0]
            elif POSITIVE.match(name) or NEGATIVE.match(name):
                inputs = [bits[0] for pin_name, bits in instance.pins.items()
                          if self.ports[instance.cell].get(pin_name) == "input" and bits]
                # An input reached through buffers alone wins; failing that, one reached through a
                # gate or two, such as the data behind a stage register's reset
                paths = [bit for bit in inputs if self.on_scan_path(bit)]
                if not paths:
                    paths = [bit for bit in inputs if self.on_scan_path(bit, gates=2)]
                if len(paths) != 1:
                    chain.fault = f"{instance.name} ({instance.cell}) has {len(paths)} inputs on a scan path"
                    break
                chain.inverts ^= bool(NEGATIVE.match(name))
                net = paths[0]
            else:
                chain.fault = f"the chain passes {instance.name} ({instance.cell})"
                break

            if not net:
                chain.fault = f"{instance.name}.{follow} is open"
                break
            if len(chain.flops) > 100000:
                chain.fault = "the chain does not end"
                break
        return chain


class Block:
    def __init__(self, module, chains):
        self.directions = module.ports
        self.chains = chains


def trace_module(module, ports, blocks, lockups=False):
    tracer = Tracer(module, ports, blocks, lockups)
    width = len(module.bits("scan_out"))
    chains = [tracer.trace(index) for index in range(width)]

    # Every scan flop of this level must sit on exactly one chain
    listed = [flop for chain in chains for flop in chain.flops if flop in module.instances]
    scan_flops = {name for name, instance in module.instances.items() if base(instance.cell).startswith("SDFH")}
    faults = []
    for chain in chains:
        if chain.fault:
            faults.append(f"{module.name} scan_out[{chain.index}]: {chain.fault}")
        elif chain.source != chain.index:
            faults.append(f"{module.name} scan_out[{chain.index}] is fed from scan_in[{chain.source}]")
        faults += [f"{module.name} scan_out[{chain.index}]: {fault}" for fault in chain.lockup_faults]

    # Every lock-up latch of this level must sit on a chain
    if lockups:
        on_chains = sum(chain.lockups for chain in chains)
        latches = [name for name, instance in module.instances.items() if LOCKUP.match(base(instance.cell))]
        if len(latches) != on_chains:
            faults.append(f"{module.name}: {len(latches)} lock-up latches, {on_chains} of them on chains")
    twice = len(listed) - len(set(listed))
    if twice:
        faults.append(f"{module.name}: {twice} flops sit on more than one chain")
    off_chain = sorted(scan_flops - set(listed))
    if off_chain:
        faults.append(f"{module.name}: {len(off_chain)} scan flops on no chain, such as {off_chain[0]}")

    # Likewise every chain of every block instance
    for name, instance in module.instances.items():
        if instance.cell not in blocks:
            continue
        for inner in blocks[instance.cell].chains:
            first = f"{name}.{inner.flops[0]}" if inner.flops else None
            uses = sum(first in chain.flops for chain in chains)
            if uses != 1:
                faults.append(f"{module.name}: chain {inner.index} of {name} sits on {uses} chains")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--out", required=True, help="localparams for the testbench")
    parser.add_argument("--lockups", action="store_true",
                        help="hold the traced level's links between clock gates to lock-up latches")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    ports = netlist.cell_ports(arguments.models)
    blocks = {}
    faults = []
    for path in arguments.block:
        for module in netlist.read(path).values():
            chains, block_faults = trace_module(module, ports, {})
            faults += block_faults
            blocks[module.name] = Block(module, chains)
            for chain in chains:
                print(f"{module.name} chain {chain.index}: {len(chain.flops)} flops")

    module = netlist.read(arguments.netlist)[arguments.top]
    chains, top_faults = trace_module(module, ports, blocks, arguments.lockups)
    faults += top_faults

    lines = [
        f"localparam int CHAINS = {len(chains)};",
        "localparam int CHAIN_SOURCE [CHAINS] = '{"
        + ", ".join(str(chain.index if chain.source is None else chain.source) for chain in chains) + "};",
        "localparam int CHAIN_FLOPS [CHAINS] = '{" + ", ".join(str(len(chain.flops)) for chain in chains) + "};",
        "localparam bit CHAIN_INVERTS [CHAINS] = '{" + ", ".join(str(int(chain.inverts)) for chain in chains) + "};",
    ]
    Path(arguments.out).write_text("\n".join(lines) + "\n")

    for chain in chains:
        source = "open" if chain.source is None else f"scan_in[{chain.source}]"
        print(f"{arguments.top} chain {chain.index}: {len(chain.flops)} flops and {chain.lockups} lock-up latches "
              f"from {source}, {'inverted' if chain.inverts else 'true'}")
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"scan chains: {len(chains)} traced, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
