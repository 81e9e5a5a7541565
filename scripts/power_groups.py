"""Power of one sign-off run by group and by unit, from its power report and
the level's netlist."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from doc_tables import generated_line, list_table  # noqa: E402
from power_table import TOLERANCE_MW, instance_power, power_item, spec_figures  # noqa: E402

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj"]
BLOCK_NOTE = re.compile(r"^each (\S+) counts with the ([\d.eE+-]+) mW of its own run$")
NOTE_DIGITS = 4

GROUPS = [
    ("memory clock pins", "internal power of the memory macros, which their Liberty views put on the clock pins "
                          "(the small internal power of their other pins is included)"),
    ("memory leakage", "leakage of the memory macros"),
    ("memory read-data nets", "switching power of the nets that the memory macros drive"),
    ("clock tree", "buffers, inverters and clock gates traced from the clock ports through the netlist, with "
                   "the switching power of the clock nets that they drive"),
    ("registers", "flip-flops and latches (cells with an ff or latch group in Liberty) outside the clock tree"),
    ("logic", "every other standard cell: logic, data buffers, hold and repair buffers"),
    ("cell leakage", "leakage of every standard cell, spare cells included (fill, decaps and taps have no power "
                     "in the run)"),
]
LIBERTY_GROUPS = [name for name, _ in GROUPS]
BLOCKS = "partitions, each at its own run's power"
SPEC = "specification's memory figures"

LIBRARY_LIST = re.compile(r'^set ::so::libs \[list (.*)\]$', re.M)
LIBERTY_HEADER = re.compile(r'^\s*(\w+)\s*\(\s*"?([^)"]*)"?\s*\)\s*\{')
LIBERTY_ATTRIBUTE = re.compile(r'\b(direction|clock_gating_integrated_cell)\s*:\s*"?(\w+)"?')
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*$")
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION_TOKEN = re.compile(r"\s*(?:(\\\S+)(\s*\[\d+\])?|([A-Za-z_][\w$]*(?:\[\d+\])?)"
                              r"|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([.(){},]))")

SPARE = re.compile(r"^spare_")
GENERATE_SCOPE = re.compile(r"^g_\w*\[\d+\]$")


def figure(report, name, path):
    entry = report.get("figures", {}).get(name)
    if isinstance(entry, dict):
        entry = entry.get("value")
    if not isinstance(entry, (int, float)):
        raise ValueError(f"{path}: no figure {name}")
    return float(entry)


def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open(path) as handle:
        report = json.load(handle)
    power = report.get("checks", {}).get("power")
    if not power:
        raise ValueError(f"{path}: no power check")
    if power.get("status") != "pass":
        raise ValueError(f"{path}: the power check did not pass ({power.get('status')})")
    figures = {name: figure(power, name, path) for name in FIGURES}
    clocks = [item["name"].split("/", 1)[1] for item in power.get("items", []) if item["name"].startswith("period/")]
    if not clocks:
        raise ValueError(f"{path}: the power check names no clock port")
    blocks = {}
    for note in power.get("notes", []):
        match = BLOCK_NOTE.match(note)
        if match:
            blocks[match[1]] = float(match[2])
    return {"path": path, "report": report, "top": report.get("top"), "figures": figures, "clocks": clocks,
            "blocks": blocks, "run": power_item(report, path)}


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected {len(HEADER)}")
            try:
                internal, switching, leakage, total = (1000.0 * float(field) for field in fields[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed power {fields[2:]}") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError(f"{path}:{number}: the parts do not add up to total_w")
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows:
        raise ValueError(f"{path}: no instance")
    return rows


def library_paths(folder):
    path = os.path.join(folder, "power", "power.tcl")
    with open(path) as handle:
        match = LIBRARY_LIST.search(handle.read())
    if not match:
        raise ValueError(f"{path}: no list of Liberty files")
    paths = re.findall(r'"([^"]+)"', match[1])
    if not paths:
        raise ValueError(f"{path}: empty list of Liberty files")
    return paths


def read_liberty(path, cells):
    """Pin directions, and whether a cell is sequential or a clock gate."""
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    comment = False
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            if comment or "/*" in line:
                kept = []
                while line:
                    if comment:
                        end = line.find("*/")
                        line = "" if end < 0 else line[end + 2:]
                        comment = end < 0
                    else:
                        start = line.find("/*")
                        kept.append(line if start < 0 else line[:start])
                        line = "" if start < 0 else line[start + 2:]
                        comment = start >= 0
                line = "".join(kept)
            opens, closes = line.count("{"), line.count("}")
            if not opens and not closes and "direction" not in line and "clock_gating" not in line:
                continue

            header = LIBERTY_HEADER.match(line) if opens else None
            if header:
                stack.append((header[1], header[2].strip()))
                opens -= 1
            stack.extend([("", "")] * opens)
            kinds = [kind for kind, _ in stack]
            cell = next((name for kind, name in stack if kind == "cell"), None)
            if header and cell and header[1] in SEQUENTIAL_GROUPS and "test_cell" not in kinds:
                cells[cell]["sequential"] = True
            for attribute, value in LIBERTY_ATTRIBUTE.findall(line):
                if not cell:
                    continue
                if attribute == "clock_gating_integrated_cell":
                    cells[cell]["clock_gate"] = True
                elif stack[-1][0] in ("pin", "bus", "bundle") and "test_cell" not in kinds:
                    for name in stack[-1][1].split(","):
                        cells[cell]["pins"][name.strip().split("[")[0]] = value

            for _ in range(closes):
                if not stack:
                    raise ValueError(f"{path}:{number}: unbalanced braces")
                kind, name = stack.pop()
                if kind == "cell":
                    cells[name]["file"] = path
    if stack:
        raise ValueError(f"{path}: unbalanced braces at the end")


def read_libraries(paths):
    cells = defaultdict(lambda: {"pins": {}, "sequential": False, "clock_gate": False, "file": None})
    for path in paths:
        read_liberty(path, cells)
    return cells


def parse_connections(text, where):
    """[(pin, net)] of one instance; constants are left out."""
    tokens = []
    position = 0
    while position < len(text):
        match = CONNECTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise ValueError(f"{where}: unparsed connection near '{text[position:position + 40]}'")
        position = match.end()
        if match[1]:
            tokens.append(("net", match[1][1:] + (match[2].strip() if match[2] else "")))
        elif match[3]:
            tokens.append(("net", match[3]))
        elif match[4]:
            tokens.append(("constant", match[4]))
        else:
            tokens.append(("mark", match[5]))

    connections = []
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index] != ("mark", mark):
            raise ValueError(f"{where}: expected '{mark}' in the connections")
        index += 1

    while index < len(tokens):
        expect(".")
        if index >= len(tokens) or tokens[index][0] != "net":
            raise ValueError(f"{where}: expected a pin name")
        pin = tokens[index][1]
        index += 1
        expect("(")
        if index < len(tokens) and tokens[index] == ("mark", "{"):
            index += 1
            while True:
                if index >= len(tokens) or tokens[index][0] == "mark":
                    raise ValueError(f"{where}: expected a net in the concatenation of pin {pin}")
                if tokens[index][0] == "net":
                    connections.append((pin, tokens[index][1]))
                index += 1
                if index < len(tokens) and tokens[index] == ("mark", ","):
                    index += 1
                    continue
                expect("}")
                break
        elif index < len(tokens) and tokens[index][0] in ("net", "constant"):
            if tokens[index][0] == "net":
                connections.append((pin, tokens[index][1]))
            index += 1
        expect(")")
        if index < len(tokens):
            expect(",")
    return connections


def read_netlist(path):
    """Ports with their directions, and each instance's cell and connections,
    of a flat netlist."""
    with open(path) as handle:
        text = handle.read()
    if re.search(r"/\*|//", text):
        raise ValueError(f"{path}: comments are not read")
    ports = {}
    instances = {}
    module = None
    line = 1
    statements = text.split(";")
    for number, statement in enumerate(statements):
        start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        body = statement.strip()
        if not body:
            continue
        if number == len(statements) - 1:
            if body != "endmodule":
                raise ValueError(f"{path}:{start}: unparsed text '{body[:60]}'")
            continue
        if body.startswith("endmodule"):
            raise ValueError(f"{path}:{start}: more than one module; the netlist must be flat")
        if module is None:
            match = MODULE.match(body)
            if not match:
                raise ValueError(f"{path}:{start}: expected a module header")
            module = match[1]
            continue
        declaration = DECLARATION.match(body)
        if declaration:
            kind, high, low, name = declaration.groups()
            if kind == "wire":
                continue
            if high is None:
                ports[name.lstrip("\\")] = kind
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name.lstrip(chr(92))}[{bit}]"] = kind
            continue
        match = STATEMENT.match(body)
        if not match or match[1] in ("assign", "module", "input", "output", "inout", "wire", "reg"):
            raise ValueError(f"{path}:{start}: unparsed statement '{body[:60]}'")
        name = match[2].lstrip("\\")
        if name in instances:
            raise ValueError(f"{path}:{start}: instance {name} twice")
        instances[name] = (match[1], parse_connections(match[3], f"{path}:{start}"))
    if module is None or not instances:
        raise ValueError(f"{path}: no module or no instance")
    return module, ports, instances


def cones(starts, neighbours, label, ends):
    """{instance: the labels that it reaches through instances without a
    label}, for each instance without one."""
    reached = {}
    for start in starts:
        if start in reached:
            continue
        reached[start] = None
        stack = [(start, iter(neighbours(start)))]
        while stack:
            name, pending = stack[-1]
            for other in pending:
                if label(other) is not None:
                    continue
                if other not in reached:
                    reached[other] = None
                    stack.append((other, iter(neighbours(other))))
                    break
                if reached[other] is None:
                    raise ValueError(f"a loop of cells without hierarchy through {other}")
            else:
                stack.pop()
                labels = set(ends(name))
                for other in neighbours(name):
                    labels |= {label(other)} if label(other) is not None else reached[other]
                reached[name] = frozenset(labels)
    return reached


def unit_of(name):
    """Hierarchy prefix down to the first instance below generate scopes, or
    None for a name without hierarchy."""
    parts = name.split(".")[:-1]
    for depth, part in enumerate(parts):
        if not GENERATE_SCOPE.match(part):
            return ".".join(parts[:depth + 1])
    return ".".join(parts) or None


class Level:
    """One run's power split by group and by unit."""

    def __init__(self, folder, netlist, limits, block_folder):
        self.folder = folder
        found = read_report(folder)
        self.report_path = found["path"]
        self.top = found["top"]
        self.figures = found["figures"]
        self.clocks = found["clocks"]
        self.run = found["run"]
        self.block_notes = found["blocks"]
        instances_path = os.path.join(folder, "power", "instances.tsv")
        self.rows = read_instances(instances_path)

        # the run writes each macro's Liberty into its power folder
        paths = library_paths(folder)
        library = read_libraries(paths)
        power_folder = os.path.realpath(os.path.join(folder, "power"))
        macro_files = {path for path in paths if os.path.dirname(os.path.realpath(path)) == power_folder}
        self.blocks = set(self.block_notes)
        self.macros = {cell for cell, data in library.items()
                       if data["file"] in macro_files and cell not in self.blocks}

        limits = limits or os.path.join("signoff", f"{self.top}.limits.toml")
        self.spec = spec_figures(limits)
        self.limits = limits

        netlist = netlist or os.path.join(folder, "layout", "final.v")
        module, ports, instances = read_netlist(netlist)
        if module != self.top:
            raise ValueError(f"{netlist}: module {module}, but the run's top is {self.top}")
        # fill, decaps and taps are in the layout alone
        named = {row[0] for row in self.rows}
        if set(instances) - named:
            raise ValueError(f"{instances_path} lacks instances of the netlist, e.g. "
                             f"{sorted(set(instances) - named)[:3]}")
        self.physical = {row[0] for row in self.rows if row[0] not in instances}
        if powered := [row[0] for row in self.rows if row[0] in self.physical and any(row[2:])]:
            raise ValueError(f"the netlist lacks instances that have power, e.g. {powered[:3]}")
        self._connect(library, ports, instances)
        self._split()
        self._check(instances_path)

        self.block = Level(block_folder, None, None, None) if block_folder else None
        if self.blocks and not self.block:
            raise ValueError(f"{self.report_path}: {', '.join(sorted(self.blocks))} counts with its own run; "
                             f"name that run's folder with --block")
        if self.block:
            self._check_block()

    def _connect(self, library, ports, instances):
        for name, (cell, connections) in instances.items():
            if connections and cell not in library and cell not in self.blocks:
                raise ValueError(f"no Liberty file of the run has the cell {cell} of {name}")
        sinks = defaultdict(list)
        outputs = defaultdict(list)
        for name, (cell, connections) in instances.items():
            pins = library[cell]["pins"] if cell in library else {}
            for pin, net in connections:
                direction = pins.get(pin)
                if direction is None:
                    raise ValueError(f"Liberty gives no direction for pin {pin} of {cell} ({name})")
                if direction == "output":
                    outputs[name].append(net)
                else:
                    sinks[net].append(name)

        # clock network
        self.clock_tree = set()
        nets = [port for port in self.clocks if port in ports]
        if len(nets) != len(self.clocks):
            raise ValueError(f"clock ports {self.clocks} are not all ports of the netlist")
        seen = set(nets)
        while nets:
            net = nets.pop()
            for name in sinks[net]:
                cell = instances[name][0]
                data = library.get(cell)
                if not data or name in self.clock_tree:
                    continue
                input_pins = [pin for pin, way in data["pins"].items() if way == "input"]
                if data["clock_gate"] or (len(input_pins) == 1 and len(outputs[name]) == 1 and not data["sequential"]):
                    self.clock_tree.add(name)
                    for out in outputs[name]:
                        if out not in seen:
                            seen.add(out)
                            nets.append(out)

        # units
        self.sequential = {name for name, (cell, _) in instances.items()
                           if cell in library and library[cell]["sequential"] and not library[cell]["clock_gate"]}
        own = f"{self.top}, own module"
        self.unit = {name: "physical cells (fill, decaps, taps)" for name in self.physical}
        for name, (cell, _) in instances.items():
            unit = unit_of(name)
            if SPARE.match(name):
                self.unit[name] = "spare cells"
            elif cell in self.blocks:
                self.unit[name] = name
            elif unit:
                self.unit[name] = unit
            elif name in self.sequential or cell in self.macros:
                self.unit[name] = own

        def label(other):
            if instances[other][0] in self.blocks:
                return f"top cells at {other}'s ports"
            return self.unit.get(other)

        def following(name):
            return [sink for net in outputs[name] for sink in sinks[net]]

        def preceding(name):
            return [driver[net] for net in inputs[name] if net in driver]

        driver = {net: name for name, nets in outputs.items() for net in nets}
        inputs = defaultdict(list)
        for net, names in sinks.items():
            for name in names:
                inputs[name].append(net)
        output_ports = {port for port, way in ports.items() if way == "output"}
        input_ports = {port for port, way in ports.items() if way != "output"}
        unnamed = [name for name in instances if name not in self.unit]
        ahead = cones(unnamed, following, label,
                      lambda name: {"output ports" for net in outputs[name] if net in output_ports})
        behind = cones(unnamed, preceding, label,
                       lambda name: {"input ports" for net in inputs[name] if net in input_ports})

        # logic that feeds several units goes with the one unit that drives it
        for name in unnamed:
            if len(ahead[name]) == 1:
                self.unit[name] = next(iter(ahead[name]))
            elif not ahead[name]:
                self.unit[name] = "no load (spare or unused outputs)"
            elif len(behind[name]) == 1 and not behind[name] & {"input ports"} and name not in self.clock_tree:
                self.unit[name] = next(iter(behind[name]))
            else:
                self.unit[name] = "several units"

    def _split(self):
        self.groups = defaultdict(float)
        self.group_count = defaultdict(int)
        self.units = defaultdict(lambda: defaultdict(float))
        self.unit_count = defaultdict(int)
        for name, cell, internal, switching, leakage in self.rows:
            unit = self.unit[name]
            self.unit_count[unit] += 1
            if name in self.physical:
                continue
            if cell in self.blocks:
                parts = []
                self.group_count[BLOCKS] += 1
            elif cell in self.macros:
                parts = [("memory clock pins", internal), ("memory read-data nets", switching),
                         ("memory leakage", leakage)]
                self.group_count["memory clock pins"] += 1
                self.group_count["memory leakage"] += 1
                self.group_count["memory read-data nets"] += 1
                if cell in self.spec:
                    parts.append((SPEC, self.spec[cell]))
                    self.group_count[SPEC] += 1
            else:
                group = "clock tree" if name in self.clock_tree else \
                    "registers" if name in self.sequential else "logic"
                parts = [(group, internal + switching), ("cell leakage", leakage)]
                self.group_count[group] += 1
                self.group_count["cell leakage"] += 1
            for group, milliwatts in parts:
                self.groups[group] += milliwatts
                self.units[unit][group] += milliwatts

        # a hardened block whose own run the top did not find counts nothing
        for name, cell, *parts in self.rows:
            if cell in self.macros and not any(parts):
                raise ValueError(f"{self.report_path}: the macro {name} ({cell}) has no power in the run")

        liberty_macros = sum(self.groups[group] for group in LIBERTY_GROUPS[:3])
        block_total = self.figures["macro_power_mw"] - liberty_macros - self.groups[SPEC]
        copies = [name for name, cell, *_ in self.rows if cell in self.blocks]
        if copies:
            for name in copies:
                self.units[name][BLOCKS] = block_total / len(copies)
            self.groups[BLOCKS] = block_total
        elif abs(block_total) > TOLERANCE_MW:
            raise ValueError(f"{self.report_path}: {block_total:.3f} mW of macro power that no macro accounts for")
        self.block_each = block_total / len(copies) if copies else 0.0

    def _check(self, instances_path):
        figures = self.figures
        _, _, cells = instance_power(instances_path, set(self.macros), set(self.blocks))
        own_cells = sum(self.groups[group] for group in LIBERTY_GROUPS[3:])
        for label, mine, theirs in [
                ("standard cells", own_cells, cells),
                ("standard cells against the report", own_cells, figures["power_mw"] - figures["macro_power_mw"]),
                ("internal power", sum(row[2] for row in self.rows), figures["internal_power_mw"]),
                ("switching power", sum(row[3] for row in self.rows), figures["switching_power_mw"]),
                ("leakage power", sum(row[4] for row in self.rows), figures["leakage_power_mw"]),
                ("power", sum(self.groups.values()), figures["power_mw"])]:
            if abs(mine - theirs) > TOLERANCE_MW:
                raise ValueError(f"{self.folder}: {label} {mine:.4f} mW here, {theirs:.4f} mW in the run")
        for name, each in self.block_notes.items():
            rounded = float(f"{self.block_each:.{NOTE_DIGITS}g}")
            if abs(rounded - each) > 1e-9 * max(1.0, each):
                raise ValueError(f"{self.report_path}: each {name} counts {each} mW, the split gives "
                                 f"{self.block_each:.4f} mW")

    def _check_block(self):
        if self.block.top not in self.blocks:
            raise ValueError(f"--block: the run {self.block.folder} is of {self.block.top}, "
                             f"not of {', '.join(sorted(self.blocks))}")
        if abs(self.block.figures["power_mw"] - self.block_each) > TOLERANCE_MW:
            raise ValueError(f"{self.report_path}: each {self.block.top} counts {self.block_each:.4f} mW, but the run "
                             f"{self.block.folder} gives {self.block.figures['power_mw']:.4f} mW; the top did not "
                             f"read that run")

    def liberty_total(self):
        """Cells and memories as Liberty gives them, partitions included."""
        own = sum(self.groups[group] for group in LIBERTY_GROUPS)
        if self.block:
            own += self.group_count[BLOCKS] * self.block.liberty_total()
        return own


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else ""


def group_table(level):
    total = level.figures["power_mw"]
    copies = level.group_count[BLOCKS]
    header = ["Group", "How it is found", "Instances", f"{level.top} (mW)", "Share (%)"]
    if level.block:
        header += [f"With the {copies} partitions (mW)", "Share (%)"]

    rows = []
    for group, how in GROUPS + [(BLOCKS, "the figure of each copy's own run, which the top's run adds as macro "
                                          "power"),
                                (SPEC, f"[power] macro_mw of {level.limits} for each memory, which sign-off adds "
                                       f"to its Liberty power")]:
        if group == BLOCKS and not copies:
            continue
        row = [group, how, str(level.group_count[group]), mw(level.groups[group]), share(level.groups[group], total)]
        if level.block:
            whole = level.groups[group] + copies * level.block.groups[group] if group != BLOCKS else 0.0
            count = level.group_count[group] + copies * level.block.group_count[group] if group != BLOCKS else copies
            row[2] = f"{level.group_count[group]} ({count} with the partitions)" if group != BLOCKS else str(copies)
            row += ["split by group" if group == BLOCKS else mw(whole),
                    "" if group == BLOCKS else share(whole, total)]
        rows.append(row)

    liberty_own = sum(level.groups[group] for group in LIBERTY_GROUPS)
    row = ["cells and memories, Liberty alone", "the groups above, without the specification's figures", "",
           mw(liberty_own), share(liberty_own, total)]
    if level.block:
        row += [mw(level.liberty_total()), share(level.liberty_total(), total)]
    rows.append(row)
    row = ["sign-off power_mw", "report.json of the run", "", mw(total), "100.0"]
    if level.block:
        row += [mw(total), "100.0"]
    rows.append(row)
    return list_table(header, rows)


def unit_table(level, fold):
    columns = [("Memories, Liberty (mW)", LIBERTY_GROUPS[:3]), ("Clock tree (mW)", ["clock tree"]),
               ("Registers (mW)", ["registers"]), ("Logic (mW)", ["logic"]), ("Cell leakage (mW)", ["cell leakage"]),
               ("Memory figures (mW)", [SPEC])]
    if level.group_count[BLOCKS]:
        columns.append(("Partition run (mW)", [BLOCKS]))
    total = level.figures["power_mw"]
    header = ["Unit", "Instances"] + [title for title, _ in columns] + ["Total (mW)", "Share (%)"]

    def line(unit, count, groups):
        values = [sum(groups[group] for group in members) for _, members in columns]
        whole = sum(values)
        return [unit, str(count)] + [mw(value) for value in values] + [mw(whole), share(whole, total)]

    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    folded = defaultdict(set)
    for unit, count in level.unit_count.items():
        key = re.sub(r"\[\d+\]", "[*]", unit) if fold else unit
        folded[key].add(unit)
        counts[key] += count
        for group, milliwatts in level.units[unit].items():
            units[key][group] += milliwatts

    def title(key):
        name = f"``{key}``" if "," not in key and " " not in key else key
        return name + (f" ({len(folded[key])} units)" if len(folded[key]) > 1 else "")

    order = sorted(counts, key=lambda key: (-sum(units[key].values()), key))
    rows = [line(title(key), counts[key], units[key]) for key in order]
    rows.append(line("total", len(level.rows), level.groups))
    return list_table(header, rows)


def compose(level, fold):
    figures = level.figures
    run, mode, corner = level.run
    lines = [generated_line("scripts/power_groups.py"), ""]
    lines.append(f"{level.top}: {run}, mode {mode}, corner {corner}, {figures['workload_ns']:.1f} ns of activity "
                 f"(``{level.report_path}``).")
    lines.append("")
    lines.append(f"Sign-off power_mw {figures['power_mw']:.3f}. Cells and memories as Liberty gives them "
                 f"{level.liberty_total():.3f} mW, without the specification's memory figures"
                 + (" and with each partition's own split." if level.block else "."))
    lines.append("")
    lines.append("Figures of report.json: " + ", ".join(f"{name} {value:.4f}" for name, value in figures.items()) + ".")
    lines.append("")
    lines += group_table(level)
    lines.append("")
    lines.append("A unit is the instance name's hierarchy prefix, down to the first instance below generate "
                 "scopes. Cells without hierarchy in their names (logic, buffers, clock buffers) belong to the "
                 "unit whose registers, memories or ports their outputs reach through other such cells. Where "
                 "they reach several units, they belong to the one unit that drives them, if there is one, and "
                 "otherwise to several units."
                 + (" Units that differ only in their indices share a row." if fold else ""))
    lines.append("")
    lines += unit_table(level, fold)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", help="folder that signoff run --out wrote")
    parser.add_argument("--netlist", help="the level's flat netlist (default: RUN/layout/final.v)")
    parser.add_argument("--limits", help="limits file with [power] macro_mw (default: signoff/TOP.limits.toml)")
    parser.add_argument("--block", help="the run of the hardened block that the top counts, for the split of "
                                        "its power")
    parser.add_argument("--fold", action="store_true", help="one row for units that differ only in their indices")
    args = parser.parse_args()

    try:
        level = Level(args.run, args.netlist, args.limits, args.block)
        lines = compose(level, args.fold)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
