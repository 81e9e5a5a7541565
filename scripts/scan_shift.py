"""Shift a pattern through every scan chain of the stitched netlists."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PARTITION = "snf_core"
TOP = "elmshorn_snf"
STAGES = ("final", "route", "place")
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE")
OWN_MODELS = "tb/macros"
CLOCKS = ("clk", "pclk")

# Bits compared at each scan_out beyond the chain length, at least
EXTRA_BITS = 256

FLOP = re.compile(r"SDFHx\d+_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"ICGx\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}:;,.#=]")

# The kit's scan flop model drives QN from a primitive, which updates in
# the same region as the clock buffers. In a zero-delay run a flop behind
# a deeper clock buffer then takes its neighbour's new value, so the chain
# reads one flop short. This model updates QN with a nonblocking
# assignment, as the kit's own dff.v does for DFFHQN.
FLOP_MODEL = """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK)
    QN <= ~(SE ? SI : D);
endmodule
"""


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}", flush=True)
        if not ok:
            self.failures += 1


# structural netlist


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.by_name = {}
        self.flops = {}
        self.loads = defaultdict(list)

    def width(self, port):
        if port not in self.ranges:
            return 1
        high, low = self.ranges[port]
        return abs(high - low) + 1


def expand(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_connection(tokens, position, ranges):
    """Bits of a connection, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_connection(tokens, position, ranges)
            result.extend(part)
        return result, position + 1
    if "'" in token:
        size, value = token.split("'")
        number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
        return [f"1'b{digit}" for digit in format(number, f"0{size}b")[-int(size):]], position + 1
    if tokens[position + 1] == "[":
        if tokens[position + 3] == ":":
            high, low = int(tokens[position + 2]), int(tokens[position + 4])
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)], position + 6
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return expand(token, ranges), position + 1


def read_netlist(path):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            while tokens[position] != ";":
                if tokens[position] not in "(),":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            span = None
            if tokens[position] == "[":
                span = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    if span:
                        module.ranges[tokens[position]] = span
                    if token != "wire":
                        module.directions[tokens[position]] = token
                position += 1
            position += 1
        elif module is None:
            position += 1
        elif token == "assign":
            raise ValueError(f"{path}: a continuous assignment in {module.name}, which this reader does not follow")
        else:
            cell, name = token, tokens[position + 1]
            if tokens[position + 2] != "(":
                raise ValueError(f"{path}: cannot read the statement at {cell} {name}")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                connected = []
                if tokens[position] != ")":
                    connected, position = parse_connection(tokens, position, module.ranges)
                position += 1
                if len(connected) == 1:
                    pins[pin] = connected[0]
                else:
                    for index, net in enumerate(connected):
                        pins[f"{pin}[{len(connected) - 1 - index}]"] = net
            position += 2
            instance = (name, cell, pins)
            module.instances.append(instance)
            module.by_name[name] = instance
            if FLOP.match(cell):
                module.flops[name] = instance
            for pin, net in pins.items():
                module.loads[net].append((instance, pin))
    return modules


# chain tracing


def scan_successors(module, net, blocks):
    """Scan inputs, partition scan inputs and scan_out ports that a net
    reaches through buffers and inverters, each with its inversion."""
    found = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, inverted = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and module.directions.get("scan_out") == "output":
            found.append(("end", current, inverted))
        for (name, cell, pins), pin in module.loads[current]:
            if pin == "SI" and FLOP.match(cell):
                found.append(("flop", name, inverted))
            elif cell in blocks and pin.startswith("scan_in["):
                found.append(("block", (name, cell, pin), inverted))
            elif pin == "A" and "Y" in pins and (INVERTER.match(cell) or BUFFER.match(cell)):
                todo.append((pins["Y"], inverted ^ bool(INVERTER.match(cell))))
    return found


def trace_chain(module, index, blocks):
    """Length, inversion, own flops and partition chains from scan_in[index]
    to the scan_out it reaches, or an error."""
    chain = {"length": 0, "inverted": 0, "flops": [], "blocks": [], "end": None}
    visited = set()
    net = f"scan_in[{index}]"
    while True:
        found = scan_successors(module, net, blocks)
        if len(found) != 1:
            names = ", ".join(item[1] if item[0] != "block" else item[1][0] for item in found[:3])
            return None, f"{len(found)} scan successors after {chain['length']} flops ({names})"
        kind, what, inverted = found[0]
        chain["inverted"] ^= inverted
        if kind == "end":
            chain["end"] = what
            return chain, None
        if kind == "flop":
            if what in visited:
                return None, f"loops back to {what}"
            visited.add(what)
            chain["flops"].append(what)
            chain["length"] += 1
            chain["inverted"] ^= 1
            net = module.flops[what][2].get("QN")
        else:
            name, cell, pin = what
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            block = blocks[cell][inner]
            if block is None:
                return None, f"{name} chain {inner} did not trace"
            chain["blocks"].append((name, inner))
            chain["length"] += block["length"]
            chain["inverted"] ^= block["inverted"]
            net = module.by_name[name][2].get(f"scan_out[{inner}]")
        if net is None:
            return None, f"no scan output after {chain['length']} flops"


def trace_level(report, level, module, blocks):
    chains = []
    on_chain = defaultdict(int)
    block_chains = defaultdict(int)
    for index in range(module.width("scan_in")):
        chain, error = trace_chain(module, index, blocks)
        if error is None and chain["end"] != f"scan_out[{index}]":
            error = f"reaches {chain['end']}"
        if error:
            report.item(f"{level} chain {index} trace", False, error)
            chains.append(None)
            continue
        for flop in chain["flops"]:
            on_chain[flop] += 1
        for block in chain["blocks"]:
            block_chains[block] += 1
        through = ", ".join(f"{name} chain {inner}" for name, inner in chain["blocks"])
        report.item(f"{level} chain {index} trace", True,
                    f"{chain['length']} flops ({len(chain['flops'])} of this level"
                    f"{', and ' + through if through else ''}), {'inverting' if chain['inverted'] else 'not inverting'}")
        chains.append(chain)

    # Unused spare flops stay off the chains, their inputs tied (floorplan check).
    spares = {flop for flop in module.flops if flop.startswith("spare_")}
    missing = set(module.flops) - set(on_chain) - spares
    twice = [flop for flop, times in on_chain.items() if times > 1]
    stray = sorted(flop for flop in spares if flop in on_chain)
    report.item(f"{level} scan flops on chains", bool(module.flops) and not missing and not twice and not stray,
                f"{len(on_chain)} of {len(module.flops) - len(spares)} scan flops, {len(missing)} left out"
                f"{' (' + ', '.join(sorted(missing)[:3]) + ')' if missing else ''}, "
                f"{len(twice)} on two chains; {len(spares)} unused spare flops off the chains"
                f"{', but ' + ', '.join(stray[:3]) + ' on one' if stray else ''}")
    instances = [(name, cell) for name, cell, _ in module.instances if cell in blocks]
    if instances:
        expected = {(name, inner) for name, cell in instances for inner in range(len(blocks[cell]))}
        report.item(f"{level} partition chains", set(block_chains) == expected and all(n == 1 for n in block_chains.values()),
                    f"{len(block_chains)} of {len(expected)} partition chains on a chain of this level, each once"
                    if set(block_chains) == expected else
                    f"{len(expected - set(block_chains))} partition chains on no chain of this level")
    return chains


# simulation


def kit_models(flow_home):
    models = {}
    for group in KIT_GROUPS:
        for path in glob.glob(f"{flow_home}/platforms/asap7/verilog/stdcell/asap7sc7p5t_{group}_RVT_*.v"):
            with open(path) as handle:
                for match in re.finditer(r"^module (\w+).*?^endmodule", handle.read(), flags=re.M | re.S):
                    models[match.group(1)] = match.group(0)
    return models


def write_models(path, cells, flow_home):
    """Models of every cell the netlists use: the kit's for logic, renamed
    for the other threshold flavours, and our own for flops and clock gates."""
    kit = kit_models(flow_home)
    with open(f"{OWN_MODELS}/ICGx1_ASAP7_75t_R.v") as handle:
        clock_gate = handle.read()
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for cell in sorted(cells):
            base = re.sub(r"_(L|SL)$", "_R", cell)
            if FLOP.match(cell):
                out.write(FLOP_MODEL.format(name=cell))
            elif CLOCK_GATE.match(cell):
                out.write(re.sub(r"\bmodule ICGx1_ASAP7_75t_R\b", f"module {cell}", clock_gate) + "\n")
            elif base in kit:
                out.write(re.sub(r"^module \w+", f"module {cell}", kit[base]) + "\n")
            else:
                missing.append(cell)
    return missing


def write_bench(path, module, chains, cycles, pattern_file):
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    joined = ",\n    ".join(connections)
    with open(path, "w") as out:
        out.write(f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clock = 0;
  reg [{chains - 1}:0] scan_in = 0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;

  {module.name} dut (
    {joined});

  initial begin
    $readmemb("{pattern_file}", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5;
      $display("out %b", scan_out);
      clock = 1;
      #5;
      clock = 0;
    end
    $finish;
  end
endmodule
""")


def simulate(report, level, module, netlists, chains, out, threads, flow_home):
    os.makedirs(out, exist_ok=True)
    count = len(chains)
    longest = max((chain["length"] for chain in chains if chain), default=0)
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(level)
    pattern = [[generator.getrandbits(1) for _ in range(count)] for _ in range(cycles)]
    pattern_file = os.path.abspath(f"{out}/pattern.txt")
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

    cells = set()
    macros = set()
    for modules in netlists.values():
        for inner in modules.values():
            for _, cell, _ in inner.instances:
                if os.path.exists(f"{OWN_MODELS}/{cell}.v"):
                    macros.add(f"{OWN_MODELS}/{cell}.v")
                elif not any(cell in other for other in netlists.values()):
                    cells.add(cell)
    missing = write_models(f"{out}/cells.v", cells, flow_home)
    if missing:
        report.item(f"{level} cell models", False, f"no model for {', '.join(missing[:5])}")
        return
    bench = f"{out}/scan_shift_tb.sv"
    write_bench(bench, module, count, cycles, pattern_file)

    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-Mdir", f"{out}/obj", "--build-jobs", str(threads),
               "-CFLAGS", "-O1", "-o", "scan_shift",
               bench, f"{out}/cells.v", *sorted(macros), *netlists]
    with open(f"{out}/build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode:
        report.item(f"{level} simulation build", False, f"the simulator's build failed, see {out}/build.log")
        return
    with open(f"{out}/run.log", "w") as log:
        run = subprocess.run([f"{out}/obj/scan_shift"], stdout=subprocess.PIPE, stderr=log, text=True)
    lines = [line.split()[1] for line in run.stdout.splitlines() if line.startswith("out ")]
    if run.returncode or len(lines) != cycles:
        report.item(f"{level} simulation", False, f"{len(lines)} of {cycles} cycles ran, exit code {run.returncode}")
        return

    for index, chain in enumerate(chains):
        if chain is None:
            continue
        sent = [row[index] for row in pattern]
        seen = [int(line[count - 1 - index]) if line[count - 1 - index] in "01" else None for line in lines]
        length, inverted = chain["length"], chain["inverted"]
        wrong = sum(1 for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length] ^ inverted)
        detail = (f"{cycles - length} bits through {length} flops, {'inverted' if inverted else 'not inverted'}, "
                  f"{wrong} wrong at scan_out[{index}]")
        if wrong:
            detail += "; " + measured_delay(sent, seen)
        report.item(f"{level} chain {index} shift", wrong == 0, detail)


def measured_delay(sent, seen):
    """The delay and polarity at which scan_out follows scan_in, if any."""
    cycles = len(sent)
    for delay in range(cycles - EXTRA_BITS):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                return f"scan_out follows scan_in after {delay} cycles, {'inverted' if inverted else 'not inverted'}"
    return "scan_out follows scan_in at no delay"


# levels


def pick_netlist(results, level, stage):
    for name in ([stage] if stage else STAGES):
        path = os.path.join(results, level, name, f"{name}.v")
        if os.path.exists(path):
            return path
    return None


def run_level(report, level, netlist, partition_netlist, out, threads, flow_home):
    print(f"{level}: {netlist}" + (f" with {partition_netlist}" if partition_netlist else ""), flush=True)
    modules = read_netlist(netlist)
    netlists = {netlist: modules}
    blocks = {}
    if partition_netlist:
        partition_modules = read_netlist(partition_netlist)
        netlists[partition_netlist] = partition_modules
        partition = partition_modules[PARTITION]
        blocks[PARTITION] = [trace_chain(partition, index, {})[0] for index in range(partition.width("scan_in"))]
    module = modules[level]
    chains = trace_level(report, level, module, blocks)
    if any(chain is None for chain in chains) or not chains:
        report.item(f"{level} shift", False, "not simulated, since a chain did not trace")
        return
    simulate(report, level, module, netlists, chains, os.path.join(out, level), threads, flow_home)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default="build")
    parser.add_argument("--stage", choices=STAGES)
    parser.add_argument("--core-netlist")
    parser.add_argument("--top-netlist")
    parser.add_argument("--levels", default=f"{PARTITION},{TOP}")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    report = Report()
    core = args.core_netlist or pick_netlist(args.results, PARTITION, args.stage)
    top = args.top_netlist or pick_netlist(args.results, TOP, args.stage)
    levels = args.levels.split(",")
    try:
        if core is None:
            report.item(f"{PARTITION} netlist", False, "none found")
        elif PARTITION in levels:
            run_level(report, PARTITION, core, None, args.out, args.threads, flow_home)
        if TOP in levels and (top is None or core is None):
            report.item(f"{TOP} netlist", False, "none found" if top is None else "no partition netlist")
        elif TOP in levels:
            run_level(report, TOP, top, core, args.out, args.threads, flow_home)
    except (OSError, KeyError, ValueError, IndexError) as error:
        report.item("scan shift", False, f"{type(error).__name__}: {error}")

    print(f"CHECK {'FAIL' if report.failures else 'PASS'} scan_shift")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
