"""Scan chains traced through the final netlists, with their lengths and
shift times."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import list_table  # noqa: E402
from scan_shift import BUFFER, CLOCK_GATE, INVERTER, read_netlist, trace_chain  # noqa: E402

PARTITION = "snf_core"
TOP = "elmshorn_snf"
SHIFT_PERIOD_NS = 10.0
# one capture cycle follows each load
CAPTURE_CYCLES = 1
OUTPUT_PINS = ("Y", "GCLK", "QN", "Q")


class ClockRoots:
    """The input port that clocks each net, through clock buffers,
    inverters and clock gates."""

    def __init__(self, module):
        self.module = module
        self.drivers = {}
        for instance, pin in ((instance, pin) for net_loads in module.loads.values() for instance, pin in net_loads):
            if pin in OUTPUT_PINS:
                self.drivers[instance[2][pin]] = instance
        self.known = {}

    def root(self, net):
        path = []
        while net not in self.known:
            if self.module.directions.get(net) == "input":
                self.known[net] = net
                break
            driver = self.drivers.get(net)
            if driver is None:
                raise ValueError(f"{self.module.name}: clock net {net} has no driver")
            _, cell, pins = driver
            if BUFFER.match(cell) or INVERTER.match(cell):
                source = pins.get("A")
            elif CLOCK_GATE.match(cell):
                source = pins.get("CLK")
            else:
                raise ValueError(f"{self.module.name}: clock net {net} is driven by {cell}")
            path.append(net)
            net = source
        for step in path:
            self.known[step] = self.known[net]
        return self.known[net]


def trace(module, blocks, block_clocks):
    roots = ClockRoots(module)
    chains = []
    for index in range(module.width("scan_in")):
        chain, error = trace_chain(module, index, blocks)
        if error:
            raise ValueError(f"{module.name} chain {index}: {error}")
        if chain["end"] != f"scan_out[{index}]":
            raise ValueError(f"{module.name} chain {index} reaches {chain['end']}")
        clocks = {roots.root(module.flops[flop][2]["CLK"]) for flop in chain["flops"]}
        for instance, inner in chain["blocks"]:
            pins = module.by_name[instance][2]
            clocks |= {roots.root(pins[port]) for port in block_clocks[module.by_name[instance][1]][inner]}
        chain["clocks"] = sorted(clocks)
        chains.append(chain)
    return chains


def read_level(path, name, blocks=None, block_clocks=None):
    modules = read_netlist(path)
    if name not in modules:
        raise ValueError(f"{path}: no module {name}")
    return trace(modules[name], blocks or {}, block_clocks or {})


def shift(chains):
    longest = max(chain["length"] for chain in chains)
    cycles = longest + CAPTURE_CYCLES
    return longest, cycles, cycles * SHIFT_PERIOD_NS / 1000.0


def chain_rows(level, chains):
    rows = []
    for index, chain in enumerate(chains):
        through = ", ".join(f"``{instance}`` chain {inner}" for instance, inner in chain["blocks"])
        own = len(chain["flops"])
        if through and own:
            content = f"{own:,} flops of this level, {through}"
        elif through:
            content = through
        else:
            content = f"{own:,} flops of this level"
        rows.append([level, str(index), f"``scan_in[{index}]`` to ``scan_out[{index}]``",
                     ", ".join(f"``{clock}``" for clock in chain["clocks"]), f"{chain['length']:,}", content])
    return rows


def comparable(chains):
    return [(chain["length"], chain["clocks"], chain["blocks"], chain["flops"]) for chain in chains]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", default=f"build/{PARTITION}/final/final.v")
    parser.add_argument("--first", default=f"build/{TOP}/final/final.v")
    parser.add_argument("--change-order", default=f"build/{TOP}/eco_final/eco_final.v")
    parser.add_argument("--run", required=True, help="the build that the netlists come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    command = " ".join([sys.argv[0]] + [f'"{word}"' if " " in word else word for word in sys.argv[1:]])
    try:
        core = read_level(args.partition, PARTITION)
        blocks = {PARTITION: core}
        core_clocks = {PARTITION: [chain["clocks"] for chain in core]}
        first = read_level(args.first, TOP, blocks, core_clocks)
        change = read_level(args.change_order, TOP, blocks, core_clocks)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan_table: {error}", file=sys.stderr)
        return 1
    same = comparable(first) == comparable(change)

    rows = chain_rows(f"``{PARTITION}``", core)
    rows += chain_rows(f"``{TOP}``" + ("" if same else ", first revision"), first)
    if not same:
        rows += chain_rows(f"``{TOP}``, change-order revision", change)
    lines = [f".. Generated by scripts/scan_table.py: python3 {command}", ""]
    lines += list_table(["Level", "Chain", "Ports", "Clock", "Flops", "Content"], rows)
    lines.append("")

    summary = []
    levels = [(f"``{PARTITION}``", core), (f"``{TOP}``" + ("" if same else ", first revision"), first)]
    if not same:
        levels.append((f"``{TOP}``, change-order revision", change))
    for label, chains in levels:
        longest, cycles, micro = shift(chains)
        summary.append([label, str(len(chains)), f"{longest:,}", f"{cycles:,}", f"{micro:.2f}"])
    lines += list_table(["Level", "Chains", "Longest chain", "Shift cycles a pattern", "Shift time a pattern (us)"],
                        summary)
    lines.append("")
    lines.append(
        f"The chains are traced from each ``scan_in`` through the scan flops to the ``scan_out`` that it "
        f"reaches, in the final netlists of {args.run} (``{os.path.relpath(args.partition)}``, "
        f"``{os.path.relpath(args.first)}`` and ``{os.path.relpath(args.change_order)}``)"
        + (", and both revisions of the top have the same chains. " if same else ". ")
        + f"A pattern takes the longest chain's shift and {CAPTURE_CYCLES} capture cycle, at "
        f"{SHIFT_PERIOD_NS:g} ns a cycle (100 MHz). Unloading one pattern overlaps loading the next, so "
        f"N patterns take N times the cycles above plus one more unload of the longest chain.")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
