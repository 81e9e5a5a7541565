"""Share of flops behind a clock gate, by unit, from a level's netlist.

A flop is gated when its clock pin traces back through buffers and
inverters to a clock gate's output, and ungated when it reaches a port.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
FLOP = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text.split(");", 1)[1] if ");" in text else ""
    instances = []
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(pins)}
        instances.append((master, name.lstrip("\\"), connections))
    if not instances:
        raise ValueError(f"{path}: no instance read")
    return instances


def unit_of(name, depth):
    parts = [part for part in re.split(r"\.", name) if part]
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    args = parser.parse_args()

    try:
        instances = read_netlist(args.netlist)
    except (OSError, ValueError) as error:
        print(f"gating share: {error}")
        return 1

    driver = {}
    for master, name, connections in instances:
        for pin, net in connections.items():
            if pin in ("Y", "GCLK", "Q", "QN"):
                driver[net] = (master, name, connections)

    def gated(net):
        for _ in range(64):
            if net not in driver:
                return False
            master, name, connections = driver[net]
            if GATE.match(master):
                return True
            if not BUFFER.match(master):
                return False
            net = connections.get("A", "")
        raise ValueError(f"clock of net {net} not traced within 64 cells")

    flops = defaultdict(lambda: [0, 0])
    gates = 0
    for master, name, connections in instances:
        if GATE.match(master):
            gates += 1
        if not FLOP.match(master):
            continue
        if "CLK" not in connections:
            print(f"gating share: {name} has no clock pin")
            return 1
        try:
            behind = gated(connections["CLK"])
        except ValueError as error:
            print(f"gating share: {error}")
            return 1
        unit = unit_of(name, args.depth)
        flops[unit][0] += 1
        flops[unit][1] += behind

    total = sum(count for count, _ in flops.values())
    total_gated = sum(behind for _, behind in flops.values())
    if not total:
        print("gating share: no flop found")
        return 1
    print(f"{args.netlist}: {gates} clock gates, {total_gated} of {total} flops gated "
          f"({100.0 * total_gated / total:.1f}%)")
    print(f"{'unit':40s} {'flops':>7s} {'gated':>7s} {'share':>7s}")
    for unit in sorted(flops, key=lambda unit: -flops[unit][0]):
        count, behind = flops[unit]
        print(f"{unit:40s} {count:7d} {behind:7d} {100.0 * behind / count:6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
