"""Hold the placed partition and top to the floorplan and scan targets.

    python3 scripts/check_floorplan.py [--results build] [--core-def DEF] [--top-def DEF] [--eco] [--stage final]
"""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict

# targets of the specification
UTILISATION_PCT = 53.0
UTILISATION_TOLERANCE = 1.5
ASPECT_RATIO = 6.0
ASPECT_TOLERANCE = 0.02
CHANNEL_MAX = 10.0
HUB_MIN = 56.0
CORE_CHAINS = 2
TOP_CHAIN_CLOCKS = {8: "clk", 9: "pclk"}
# After the change order the spike pins lie in the east third of the south
# edge, all within this distance of its west end (um).
ECO_SPIKE_REACH = 20.0
# Spare cells: clusters of this mix, at least this many clusters a level
# over the logic, and clusters without flops at the top's stream ports,
# every logic cell within the reach of a spare of each kind and every
# spare flop within the leaf reach of a clock-tree leaf buffer (um,
# Manhattan distance between cell centres)
SPARE_MIX = {"inverter": 2, "buffer": 2, "nand2": 2, "nor2": 2, "ao21": 1, "oa21": 1, "xor2": 2, "flop": 4, "tie": 1}
SPARE_CLUSTERS = {"core": (25, 0), "top": (14, 3)}
SPARE_REACH = 40.0
SPARE_LEAF_REACH = 30.0
SPARE_KINDS = [("inverter", "INV"), ("buffer", "BUF"), ("nand2", "NAND2"), ("nor2", "NOR2"),
               ("ao21", "AO21"), ("oa21", "OA21"), ("xor2", "XOR2"), ("flop", "SDFH"), ("tie", "TIELO")]
NOT_LOGIC = re.compile(r"^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)")

PARTITION = "snf_core"
TOP = "elmshorn_snf"

# Settings are read by sourcing the flow's own Tcl, so that the check sees
# the values that the layout ran with.
SETTINGS_TCL = r"""
set ::env(FLOW_RESULTS) {%(results)s}
source flow/lib/platform.tcl
source flow/%(block)s/setup.tcl
foreach name [lsort [info globals]] {
    if {$name in {env argv argv0 argc tcl_interactive tcl_library tcl_patchLevel
                  tcl_version tcl_platform tcl_pkgPath auto_path errorInfo errorCode}} continue
    if {[array exists ::$name]} continue
    puts "$name\t[string map {\n { } \t { }} [set ::$name]]"
}
puts "flow::lefs\t[flow::lefs]"
"""


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failures += 1


def settings(block, results):
    script = SETTINGS_TCL % {"results": results, "block": block}
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode:
        raise RuntimeError(f"settings of {block}: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def limits(block):
    with open(f"signoff/{block}.limits.toml", "rb") as handle:
        return tomllib.load(handle)


def lanes_parameter():
    with open("rtl/common/snf_pkg.sv") as handle:
        match = re.search(r"\bLANES\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def layer_number(name):
    return int(re.fullmatch(r"M(\d+)", name).group(1))


# LEF: class, size and signal pins of each master


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.shapes = defaultdict(list)

    def single_path(self):
        """Input and output pin of a one-input, one-output cell (buffer,
        inverter, delay cell), else None."""
        inputs = [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]
        outputs = [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use not in ("POWER", "GROUND")]
        if len(inputs) == 1 and len(outputs) == 1 and self.kind.startswith("CORE"):
            return inputs[0], outputs[0]
        return None


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        direction = use = ""
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif key == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif key == "SIZE" and pin is None:
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif key == "PIN":
                    pin = words[1]
                    direction = use = ""
                elif key == "DIRECTION" and pin:
                    direction = words[1]
                elif key == "USE" and pin:
                    use = words[1]
                elif key == "LAYER" and pin:
                    layer = words[1]
                elif key == "RECT" and pin and layer:
                    master.shapes[pin].append((layer, *map(float, words[1:5])))
                elif key == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        master.pins[pin] = (direction, use or "SIGNAL")
                        pin = None
                        layer = None
                    elif words[1] == master.name:
                        master = None
    return masters


# DEF: outline, rows, components, pins, regions, supply wiring and nets


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient
        self.box = None


class Design:
    pass


def unescape(name):
    return name.replace("\\", "")


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def pin_rect(rect, orient):
    x1, y1, x2, y2 = rect
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    points = [turn(x, y) for x, y in corners]
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


def read_def(path, masters):
    design = Design()
    design.rows = []
    design.components = {}
    design.pins = {}
    design.directions = {}
    design.regions = {}
    design.special_layers = set()
    design.supply_pin_layers = set()
    design.nets = {}
    section = None
    body = []
    with open(path) as handle:
        lines = handle.read().splitlines()

    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design.scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design.die = tuple(number / design.scale for number in numbers[:4])
        elif words[0] == "ROW" and section is None:
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            design.rows.append((x / design.scale, y / design.scale, (x + count * step) / design.scale))
        elif words[0] in ("COMPONENTS", "PINS", "REGIONS", "SPECIALNETS", "NETS") and section is None:
            section = words[0]
            body = []
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            parse_section(design, section, body, masters)
            section = None
        elif section:
            body.append(line)
    return design


def parse_section(design, section, body, masters):
    scale = design.scale
    for statement in statements(body):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = unescape(words[1])
        if section == "COMPONENTS":
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER", "FIRM"):
                    status = word
                    x = float(words[index + 2]) / scale
                    y = float(words[index + 3]) / scale
                    orient = words[index + 5]
            component = Component(name, words[2], status, x, y, orient)
            master = masters[component.master]
            if orient in ("E", "W", "FE", "FW"):
                component.box = (x, y, x + master.height, y + master.width)
            else:
                component.box = (x, y, x + master.width, y + master.height)
            design.components[name] = component
        elif section == "PINS":
            use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
            if "DIRECTION" in words:
                design.directions[name] = words[words.index("DIRECTION") + 1]
            shapes = []
            rects = []
            for index, word in enumerate(words):
                if word == "LAYER":
                    numbers = [float(words[index + k]) / scale for k in (3, 4, 7, 8)]
                    rects.append((words[index + 1], numbers))
                elif word in ("PLACED", "FIXED", "COVER"):
                    px = float(words[index + 2]) / scale
                    py = float(words[index + 3]) / scale
                    orient = words[index + 5]
                    for layer, rect in rects:
                        x1, y1, x2, y2 = pin_rect(rect, orient)
                        shapes.append((layer, px + x1, py + y1, px + x2, py + y2))
                    rects = []
            design.pins[name] = (use, shapes)
            if use in ("POWER", "GROUND"):
                design.supply_pin_layers.update(shape[0] for shape in shapes)
        elif section == "REGIONS":
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            design.regions[name] = tuple(numbers[:4])
        elif section == "SPECIALNETS":
            for index, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(words):
                    if re.fullmatch(r"M\d+", words[index + 1]):
                        design.special_layers.add(words[index + 1])
        elif section == "NETS":
            terms = []
            index = 2
            while index < len(words) and words[index] == "(":
                terms.append((unescape(words[index + 1]), words[index + 2]))
                index += 4
            design.nets[name] = terms


# geometry


def gap(a, b):
    """Distance between two boxes along x and y (negative for overlap)."""
    dx = max(a[0] - b[2], b[0] - a[2])
    dy = max(a[1] - b[3], b[1] - a[3])
    return dx, dy


def pin_side(component, master):
    """The edge of a placed macro that carries its signal pins."""
    xs = []
    for pin, (direction, use) in master.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        for _, x1, _, x2, _ in master.shapes[pin]:
            xs.append((x1 + x2) / 2)
    centre = sum(xs) / len(xs) - master.width / 2
    if component.orient in ("FN", "S"):
        centre = -centre
    elif component.orient not in ("N", "FS"):
        return "rotated"
    return "west" if centre < 0 else "east"


def near(a, b):
    return abs(a - b) < 1e-3


# netlist tracing


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = defaultdict(dict)
        self.port_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for net, terms in design.nets.items():
            for owner, pin in terms:
                if owner == "PIN":
                    self.port_net[pin] = net
                    if design.directions.get(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[owner][pin] = net
                direction = self.masters[design.components[owner].master].pins.get(pin, ("INPUT", ""))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master_of(self, owner):
        return self.masters[self.design.components[owner].master]

    def scan_targets(self, net):
        """Scan inputs, partition scan inputs and scan-out ports that a net
        reaches through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in self.loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append((owner, pin))
                    continue
                master = self.master_of(owner)
                path = master.single_path()
                if pin == "SI" or (master.kind.startswith("BLOCK") and pin.startswith("scan_in[")):
                    found.append((owner, pin))
                elif path and pin == path[0] and path[1] in self.pin_net[owner]:
                    todo.append(self.pin_net[owner][path[1]])
        return found

    def chain(self, index):
        """Members of scan chain index from scan_in[index] to scan_out, with
        partitions as ('block', instance, chain) entries."""
        members = []
        net = self.port_net.get(f"scan_in[{index}]")
        if net is None:
            return members, f"scan_in[{index}] is not connected"
        for _ in range(100000):
            targets = self.scan_targets(net)
            if len(targets) != 1:
                names = ", ".join(f"{owner}/{pin}" for owner, pin in targets[:4])
                return members, f"{len(targets)} scan successors after {len(members)} members ({names})"
            owner, pin = targets[0]
            if owner == "PIN":
                members.append(("end", pin))
                return members, None
            if pin == "SI":
                members.append(("flop", owner))
                net = self.pin_net[owner].get("QN")
            else:
                block_chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                members.append(("block", owner, block_chain))
                net = self.pin_net[owner].get(f"scan_out[{block_chain}]")
            if net is None:
                return members, f"{owner} has no scan output net"
        return members, "chain does not end"

    def clock_source(self, owner):
        """The port that clocks a flop, traced back through buffers and clock
        gates."""
        net = self.pin_net[owner].get("CLK")
        for _ in range(100):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            master = self.master_of(source)
            path = master.single_path()
            if path:
                net = self.pin_net[source].get(path[0])
            elif "GCLK" in master.pins and "CLK" in master.pins:
                net = self.pin_net[source].get("CLK")
            else:
                return None
        return None


# checks shared by both levels


def check_keepouts(report, level, design, masters, halo):
    macros = [c for c in design.components.values() if masters[c.master].kind.startswith("BLOCK")]
    unfixed = [c.name for c in macros if c.status not in ("FIXED", "FIRM", "COVER")]
    report.item(f"{level} macros fixed", not unfixed,
                f"{len(macros)} macros, {len(unfixed)} not fixed" + (f" ({unfixed[0]})" if unfixed else ""))

    close = []
    for index, a in enumerate(macros):
        for b in macros[index + 1:]:
            dx, dy = gap(a.box, b.box)
            if dx < -1e-3 and dy < -1e-3:
                close.append(f"{a.name} overlaps {b.name}")
            elif max(dx, dy) > 1e-3 and max(dx, dy) < 2 * halo - 1e-3 and min(dx, dy) < 0:
                close.append(f"{a.name} is {max(dx, dy):.2f} um from {b.name}")
    report.item(f"{level} macro spacing", not close,
                f"macros abut or keep two halos ({2 * halo:.1f} um) apart" if not close else f"{len(close)} pairs, such as {close[0]}")

    intruders = []
    for cell in design.components.values():
        if masters[cell.master].kind.startswith("BLOCK"):
            continue
        for macro in macros:
            dx, dy = gap(cell.box, macro.box)
            if max(dx, dy) < halo - 1e-3:
                intruders.append(f"{cell.name} within {max(dx, dy):.2f} um of {macro.name}")
                break
    report.item(f"{level} macro halos", not intruders,
                f"no cell within {halo:.1f} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[0]}")


def check_layers(report, level, values, block_limits, design):
    bottom, top = values["route_layers"].split("-")
    clock_bottom, clock_top = values["clock_route_layers"].split("-")
    limit_top = block_limits["routing"]["top_layer"]
    limit_supply = block_limits["routing"]["top_supply_layer"]
    report.item(f"{level} signal layers", top == limit_top and layer_number(clock_top) <= layer_number(top),
                f"signals {values['route_layers']}, clocks {values['clock_route_layers']}, limit {limit_top}")
    pin_layers = {shape[0] for use, shapes in design.pins.values() if use not in ("POWER", "GROUND") for shape in shapes}
    inside = all(layer_number(bottom) <= layer_number(layer) <= layer_number(top) for layer in pin_layers)
    report.item(f"{level} pin layers", inside and pin_layers == {values["pin_layer"]},
                f"signal pins on {', '.join(sorted(pin_layers))}, setting {values['pin_layer']}")
    supply_top = max(design.special_layers | design.supply_pin_layers, key=layer_number)
    report.item(f"{level} supply layers",
                values["supply_pin_layer"] == limit_supply and limit_supply in design.supply_pin_layers
                and supply_top == limit_supply,
                f"supply pins on {values['supply_pin_layer']}, supply wires and pins up to {supply_top}, limit {limit_supply}")


def spare_kind(master_name):
    for kind, prefix in SPARE_KINDS:
        if master_name.startswith(prefix):
            return kind
    return None


def centre(component):
    box = component.box
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def nearest(point, others):
    return min((abs(point[0] - x) + abs(point[1] - y) for x, y in others), default=math.inf)


def is_spare(name):
    return name.startswith("spare_")


def logic_cells(design, masters):
    """Gates and flops of the design: standard cells other than buffers,
    inverters, ties, taps, fill and spares."""
    return [c for c in design.components.values()
            if masters[c.master].kind.startswith("CORE") and not masters[c.master].kind.startswith("CORE ")
            and not is_spare(c.name) and not NOT_LOGIC.match(c.master)]


def unit_of(name):
    parts = name.split(".")
    return ".".join(parts[:2]) if parts[0].startswith("g_") and len(parts) > 1 else parts[0]


def check_spares(report, level, design, masters, unit_pins=None):
    """The spare cells of a level: count, ties, reach and each unit's share."""
    spares = defaultdict(list)
    strange = []
    for component in design.components.values():
        if not is_spare(component.name):
            continue
        kind = spare_kind(component.master)
        if kind is None or not re.search(r"_ASAP7_75t_[RL]$", component.master):
            strange.append(f"{component.name} ({component.master})")
            continue
        spares[kind].append(component)
    clusters = len(spares["tie"])
    over_logic, at_ports = SPARE_CLUSTERS[level]
    planned = {kind: count * over_logic + (0 if kind == "flop" else count * at_ports) for kind, count in SPARE_MIX.items()}
    short = [f"{kind} {len(spares[kind])} of {planned[kind]}" for kind in SPARE_MIX if len(spares[kind]) < planned[kind]]
    total = sum(len(cells) for cells in spares.values())
    logic = logic_cells(design, masters)
    report.item(f"{level} spare count", not short and not strange and clusters >= over_logic + at_ports,
                f"{total} spares in {clusters} clusters (plan {over_logic} over the logic and {at_ports} at ports), "
                + ", ".join(f"{len(spares[kind])} {kind}" for kind in SPARE_MIX)
                + (f"; short: {', '.join(short)}" if short else "")
                + (f"; not of the mix: {', '.join(strange[:3])}" if strange else ""))

    # inputs on a spare tie, outputs open, placement fixed
    nets = Netlist(design, masters)
    tie_nets = {net for tie in spares["tie"] for net in [nets.pin_net[tie.name].get("L")] if net}
    faults = []
    for kind, cells in spares.items():
        for cell in cells:
            master = masters[cell.master]
            if cell.status not in ("FIXED", "FIRM"):
                faults.append(f"{cell.name} is {cell.status}")
            for pin, (direction, use) in master.pins.items():
                if use in ("POWER", "GROUND"):
                    continue
                net = nets.pin_net[cell.name].get(pin)
                if direction == "INPUT" and net not in tie_nets:
                    faults.append(f"{cell.name}/{pin} on {net}")
                elif direction == "OUTPUT" and kind != "tie" and net is not None and len(design.nets[net]) > 1:
                    faults.append(f"{cell.name}/{pin} drives {net}")
    for net in tie_nets:
        foreign = [owner for owner, pin in design.nets[net] if not is_spare(owner)]
        if foreign:
            faults.append(f"{net} reaches {foreign[0]}")
    report.item(f"{level} spare ties", not faults and bool(tie_nets),
                f"every spare input on one of {len(tie_nets)} spare tie nets, outputs open, all fixed; "
                f"{len(spares['flop'])} flops off the chains and the clock" if not faults else
                f"{len(faults)} faults, such as {'; '.join(faults[:3])}")

    # reach from every logic cell
    worst = {}
    far = {}
    for kind, cells in spares.items():
        points = [centre(cell) for cell in cells]
        distances = [(nearest(centre(cell), points), cell.name) for cell in logic]
        worst[kind] = max(distances, default=(math.inf, "-"))
        far[kind] = sum(1 for distance, _ in distances if distance > SPARE_REACH)
    missing = [kind for kind in SPARE_MIX if kind not in spares]
    over = [kind for kind in worst if far[kind]]
    report.item(f"{level} spare reach", not missing and not over and bool(logic),
                f"{len(logic)} logic cells; the farthest from a spare of each kind is "
                f"{max(distance for distance, _ in worst.values()):.1f} um (at most {SPARE_REACH:.0f})"
                if not missing and not over and logic else
                f"kinds missing: {missing}; beyond {SPARE_REACH:.0f} um: "
                + ", ".join(f"{kind} {far[kind]} cells, worst {worst[kind][0]:.1f} um at {worst[kind][1]}" for kind in over))

    # each unit's region: the box of its registers, grown by the reach
    units = defaultdict(list)
    for cell in logic:
        if "SI" in masters[cell.master].pins or "CLK" in masters[cell.master].pins:
            units[unit_of(cell.name)].append(cell.box)
    for name, pins in (unit_pins or {}).items():
        units[name].extend(pins)
    lacking = []
    counts = []
    for unit, boxes in sorted(units.items()):
        region = (min(b[0] for b in boxes) - SPARE_REACH, min(b[1] for b in boxes) - SPARE_REACH,
                  max(b[2] for b in boxes) + SPARE_REACH, max(b[3] for b in boxes) + SPARE_REACH)
        inside = {kind: sum(1 for cell in cells if region[0] <= centre(cell)[0] <= region[2]
                            and region[1] <= centre(cell)[1] <= region[3]) for kind, cells in spares.items()}
        needed = [kind for kind in SPARE_MIX if kind != "flop" or unit not in (unit_pins or {})]
        if any(not inside.get(kind) for kind in needed):
            lacking.append(f"{unit} ({', '.join(kind for kind in needed if not inside.get(kind))})")
        counts.append(f"{unit} {inside.get('tie', 0)}")
    report.item(f"{level} spares by unit", not lacking and bool(units),
                f"every one of {len(units)} units has each kind within {SPARE_REACH:.0f} um of its registers "
                f"(gates alone at port pins); "
                f"clusters a unit: {', '.join(counts)}" if not lacking else
                f"{len(lacking)} units lack a kind: {', '.join(lacking[:5])}")
    return spares


def check_spare_leaves(report, level, design, masters):
    """Spare flops beside a leaf net of the clock tree in the routed layout:
    the net from a tree buffer to registers or partition clock pins. The
    distance is to the nearest cell on such a net, the buffer or a sink."""
    nets = Netlist(design, masters)
    points = []
    leaves = 0
    for net, loads in nets.loads.items():
        driver = nets.driver.get(net)
        if driver is None or driver[0] == "PIN" or not nets.master_of(driver[0]).single_path():
            continue
        sinks = [owner for owner, pin in loads if owner != "PIN" and not is_spare(owner)
                 and ((pin == "CLK" and "SI" in nets.master_of(owner).pins)
                      or (pin == "clk" and nets.master_of(owner).kind.startswith("BLOCK")))]
        if not sinks:
            continue
        leaves += 1
        points.append(centre(design.components[driver[0]]))
        for owner in sinks:
            component = design.components[owner]
            if nets.master_of(owner).kind.startswith("BLOCK"):
                master = nets.master_of(owner)
                x1, y1, x2, y2 = pin_rect(master.shapes["clk"][0][1:], component.orient)
                points.append((component.x + (x1 + x2) / 2, component.y + (y1 + y2) / 2))
            else:
                points.append(centre(component))
    flops = [c for c in design.components.values() if is_spare(c.name) and spare_kind(c.master) == "flop"]
    distances = sorted((nearest(centre(flop), points), flop.name) for flop in flops)
    worst = distances[-1] if distances else (math.inf, "-")
    report.item(f"{level} spare flops by clock leaves", bool(flops) and bool(leaves) and worst[0] <= SPARE_LEAF_REACH,
                f"{len(flops)} spare flops, {leaves} leaf nets; the farthest flop is {worst[0]:.1f} um "
                f"from a cell on a leaf net ({worst[1]}), at most {SPARE_LEAF_REACH:.0f}")


def check_chain_end(report, level, chain, members, pattern):
    flops = [member[1] for member in members if member[0] == "flop"]
    if not flops:
        return
    last = flops[-1]
    report.item(f"{level} chain {chain} end", not fnmatch.fnmatchcase(last, pattern),
                f"ends on {last}")


# partition


def check_partition(report, results, def_path, no_end_pattern):
    values = settings(PARTITION, results)
    masters = read_lefs(values["flow::lefs"].split())
    design = read_def(def_path, masters)
    block_limits = limits(PARTITION)
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    halo = float(values["macro_halo"])

    # utilisation
    cells = taps = macros = 0.0
    for component in design.components.values():
        master = masters[component.master]
        area = master.width * master.height
        if master.kind.startswith("BLOCK"):
            macros += area
        elif master.kind in ("CORE SPACER", "CORE DECAP"):
            continue
        elif master.kind == "CORE WELLTAP":
            taps += area
        else:
            cells += area
    rows_inside = all(x0 - 1e-3 <= rx and rend <= x1 + 1e-3 and y0 - 1e-3 <= ry < y1 for rx, ry, rend in design.rows)
    utilisation = 100 * (cells + taps + macros) / (width * height)
    target = 100 * float(values["target_utilisation"])
    report.item("core utilisation",
                rows_inside and near(target, UTILISATION_PCT) and abs(utilisation - UTILISATION_PCT) <= UTILISATION_TOLERANCE,
                f"{utilisation:.2f}% of {width:.2f} x {height:.2f} um (cells {cells:.0f}, taps {taps:.0f}, "
                f"macros {macros:.0f} um2; setting {target:.0f}%, target {UTILISATION_PCT:.0f} +- {UTILISATION_TOLERANCE})")

    # macros
    check_keepouts(report, "core", design, masters, halo)
    lanes = lanes_parameter()
    srams = [c for c in design.components.values() if c.master == values["synapse_master"]]
    by_lane = defaultdict(list)
    for sram in srams:
        by_lane[int(re.search(values["lane_pattern"], sram.name).group(1))].append(sram)
    report.item("core lane columns", sorted(by_lane) == list(range(lanes)) and all(len(pair) == 2 for pair in by_lane.values()),
                f"{len(srams)} synapse SRAMs in {len(by_lane)} lanes, LANES = {lanes}")

    facing = []
    previous_east = None
    lane_logic = []
    for lane in sorted(by_lane):
        pair = sorted(by_lane[lane], key=lambda c: c.x)
        if len(pair) != 2:
            continue
        west, east = pair
        sides = (pin_side(west, masters[west.master]), pin_side(east, masters[east.master]))
        logic = east.box[0] - west.box[2]
        lane_logic.append(logic)
        if sides != ("east", "west"):
            facing.append(f"lane {lane} pins face {sides[0]} and {sides[1]}")
        if not (near(west.box[1], y0) and near(east.box[1], y0)):
            facing.append(f"lane {lane} is not on the south edge")
        if logic < float(values["lane_logic_min"]) - 1e-3:
            facing.append(f"lane {lane} has {logic:.2f} um of lane logic")
        if previous_east is not None and west.box[0] < previous_east.box[2] - 1e-3:
            facing.append(f"lane {lane} is not east of lane {lane - 1}")
        previous_east = east
    detail = (f"each pair faces its lane logic on the south edge, {min(lane_logic):.2f} to {max(lane_logic):.2f} um wide "
              f"(at least {float(values['lane_logic_min']):.1f})" if lane_logic else "no lanes")
    report.item("core SRAM orientation", not facing and bool(lane_logic), detail if not facing else "; ".join(facing))

    banks = sorted((c for c in design.components.values() if c.master == values["membrane_master"]),
                   key=lambda c: int(re.search(values["bank_pattern"], c.name).group(1)))
    sram_top = max(sram.box[3] for sram in srams)
    problems = []
    if len(banks) % 2:
        problems.append(f"{len(banks)} banks cannot be paired")
    for west, east in zip(banks[0::2], banks[1::2]):
        sides = (pin_side(west, masters[west.master]), pin_side(east, masters[east.master]))
        if sides != ("east", "west") or west.x > east.x:
            problems.append(f"{west.name} and {east.name} do not face each other")
    low = [bank.name for bank in banks if bank.box[1] < sram_top + 2 * halo - 1e-3]
    if low:
        problems.append(f"{low[0]} is not in the band above the SRAMs")
    report.item("core membrane banks", not problems and bool(banks),
                f"{len(banks)} banks in facing pairs, from {min(b.box[1] for b in banks):.2f} um up" if not problems else "; ".join(problems))

    # pins
    region = design.regions.get("window_buffer")
    north = []
    off = []
    for name, (use, shapes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not shapes or not all(near(shape[4], y1) for shape in shapes):
            off.append(name)
            continue
        north.append(min(shape[1] for shape in shapes))
    over = region is not None and bool(north) and region[0] <= min(north) and max(north) <= region[2]
    report.item("core pins north", not off and over,
                f"{len(north)} pins on the north edge from x {min(north):.2f} to {max(north):.2f} um, over the window buffer "
                f"({region[0]:.2f} to {region[2]:.2f})" if not off and over else
                f"{len(off)} pins off the north edge (such as {off[0] if off else '-'}), window buffer region {region}")

    # scan
    chains = int(values["scan_chains"])
    nets = Netlist(design, masters)
    scan_flops = {c.name for c in design.components.values() if "SI" in masters[c.master].pins and not is_spare(c.name)}
    on_chain = defaultdict(int)
    lengths = []
    for chain in range(chains):
        members, error = nets.chain(chain)
        flops = [member[1] for member in members if member[0] == "flop"]
        for flop in flops:
            on_chain[flop] += 1
        end = members[-1][1] if members and members[-1][0] == "end" else None
        report.item(f"core chain {chain}", error is None and end == f"scan_out[{chain}]",
                    f"{len(flops)} flops from scan_in[{chain}] to {end}" if error is None else error)
        check_chain_end(report, "core", chain, members, no_end_pattern)
        lengths.append(len(flops))
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    report.item("core scan chains", chains == CORE_CHAINS and not missing and not twice,
                f"{chains} chains (target {CORE_CHAINS}) hold {sum(lengths)} of {len(scan_flops)} scan flops, "
                f"{len(missing)} left out, {len(twice)} twice")

    check_layers(report, "core", values, block_limits, design)
    check_spares(report, "core", design, masters)
    return design


# top


def check_top(report, results, def_path, partition_design, partition_values, eco=False):
    values = settings(TOP, results)
    masters = read_lefs(values["flow::lefs"].split())
    design = read_def(def_path, masters)
    block_limits = limits(TOP)
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    halo = float(values["macro_halo"])

    ratio = width / height
    report.item("top outline", abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE and near(float(values["aspect_ratio"]), ASPECT_RATIO),
                f"{width:.2f} x {height:.2f} um, {ratio:.3f} to 1 (target {ASPECT_RATIO:.0f} +- {100 * ASPECT_TOLERANCE:.0f}%)")

    # partitions and channels
    cores = sorted((c for c in design.components.values() if c.master == values["partition_master"]),
                   key=lambda c: int(re.search(values["partition_pattern"], c.name).group(1)))
    master = masters[values["partition_master"]]
    px0, py0, px1, py1 = partition_design.die
    same = near(master.width, px1 - px0) and near(master.height, py1 - py0)
    report.item("top partition view", same and len(cores) == 4,
                f"{len(cores)} partitions of {master.width:.2f} x {master.height:.2f} um; placed partition "
                f"{px1 - px0:.2f} x {py1 - py0:.2f} um")
    upright = all(c.orient == "N" and near(c.y, cores[0].y) for c in cores)
    report.item("top partitions in a row", upright and len(cores) == 4,
                ", ".join(f"{c.name} at ({c.x:.2f}, {c.y:.2f}) {c.orient}" for c in cores))
    if len(cores) == 4:
        south = cores[0].box[1] - y0
        north = y1 - cores[0].box[3]
        sides = [cores[1].box[0] - cores[0].box[2], cores[3].box[0] - cores[2].box[2]]
        edges = [cores[0].box[0] - x0, x1 - cores[3].box[2]]
        hub = cores[2].box[0] - cores[1].box[2]
        channels = [south, north] + sides
        report.item("top channels", max(channels) <= CHANNEL_MAX + 1e-3 and min(channels) >= 2 * halo - 1e-3 and max(edges) < 1e-3,
                    f"south {south:.2f}, north {north:.2f}, between partitions {sides[0]:.2f} and {sides[1]:.2f} um "
                    f"(at most {CHANNEL_MAX:.0f}), partitions {edges[0]:.2f} and {edges[1]:.2f} um from the ends")
        hub_min = float(partition_values["hub_width_min"])
        report.item("top hub", hub >= HUB_MIN - 1e-3 and near(hub_min, HUB_MIN),
                    f"{hub:.2f} um wide (at least {HUB_MIN:.0f}), from x {cores[1].box[2]:.2f} to {cores[2].box[0]:.2f}")
        hub_span = (cores[1].box[2], cores[2].box[0])
    else:
        hub_span = (x0, x1)

    check_keepouts(report, "top", design, masters, halo)
    lists = [c for c in design.components.values() if c.master == values["list_master"]]
    lists.sort(key=lambda c: c.x)
    sides = [pin_side(c, masters[c.master]) for c in lists]
    inside = all(hub_span[0] <= c.box[0] and c.box[2] <= hub_span[1] for c in lists)
    report.item("top event-list SRAMs", len(lists) == 2 and sides == ["east", "west"] and inside,
                f"{len(lists)} SRAMs in the hub, pins facing {' and '.join(sides)}")

    # pins: sensor_* north over the hub, apb_* and scan_* south in the
    # hub's span, spike_* on the south edge in the west third, or after the
    # change order in the east third near its west end
    spike_span = (x0, x0 + width / 3)
    if eco:
        spike_span = (x0 + 2 * width / 3, x0 + 2 * width / 3 + ECO_SPIKE_REACH)
    rules = [
        ("sensor_*", "north", hub_span),
        ("apb_*", "south", hub_span),
        ("scan_*", "south", hub_span),
        ("spike_*", "south", spike_span),
    ]
    for pattern, edge, (low, high) in rules:
        edge_y = y1 if edge == "north" else y0
        xs = []
        wrong = []
        for name, (use, shapes) in design.pins.items():
            if not fnmatch.fnmatchcase(name, pattern):
                continue
            on_edge = shapes and all(near(shape[4] if edge == "north" else shape[2], edge_y) for shape in shapes)
            x = min(shape[1] for shape in shapes) if shapes else math.nan
            if not on_edge or not (low <= x <= high):
                wrong.append(name)
            xs.append(x)
        report.item(f"top pins {pattern}", bool(xs) and not wrong,
                    f"{len(xs)} pins on the {edge} edge from x {min(xs):.2f} to {max(xs):.2f} um, within {low:.2f} to {high:.2f}"
                    if xs and not wrong else f"{len(wrong)} of {len(xs)} pins misplaced, such as {wrong[0] if wrong else '-'}")
    placed = [name for name, (use, shapes) in design.pins.items()
              if use not in ("POWER", "GROUND") and shapes
              and all(near(s[4], y1) or near(s[2], y0) for s in shapes)]
    signal = [name for name, (use, shapes) in design.pins.items() if use not in ("POWER", "GROUND")]
    report.item("top pins on north and south edges", len(placed) == len(signal),
                f"{len(placed)} of {len(signal)} signal pins")

    # scan
    nets = Netlist(design, masters)
    clock_of = dict(zip(map(int, values["scan_chain_clocks"].split()[0::2]), values["scan_chain_clocks"].split()[1::2]))
    report.item("top chain clocks setting", clock_of == TOP_CHAIN_CLOCKS,
                f"scan_chain_clocks {values['scan_chain_clocks']}")
    partition_chains = int(partition_values["scan_chains"])
    scan_flops = {c.name for c in design.components.values() if "SI" in masters[c.master].pins and not is_spare(c.name)}
    on_chain = defaultdict(int)
    for chain in range(len(cores) * partition_chains + len(TOP_CHAIN_CLOCKS)):
        members, error = nets.chain(chain)
        end = members[-1][1] if members and members[-1][0] == "end" else None
        flops = [member[1] for member in members if member[0] == "flop"]
        blocks = [(member[1], member[2]) for member in members if member[0] == "block"]
        for flop in flops:
            on_chain[flop] += 1
        if error is not None or end != f"scan_out[{chain}]":
            report.item(f"top chain {chain}", False, error or f"ends at {end}")
            continue
        if chain in TOP_CHAIN_CLOCKS:
            clocks = defaultdict(int)
            for flop in flops:
                clocks[nets.clock_source(flop)] += 1
            report.item(f"top chain {chain}", not blocks and set(clocks) == {TOP_CHAIN_CLOCKS[chain]},
                        f"{len(flops)} flops on {', '.join(f'{clock} ({count})' for clock, count in clocks.items())}, "
                        f"{len(blocks)} partitions")
            check_chain_end(report, "top", chain, members, values["scan_no_end"])
        else:
            core, inner = divmod(chain, partition_chains)
            expected = [(cores[core].name, inner)] if core < len(cores) else []
            report.item(f"top chain {chain}", blocks == expected and not flops,
                        f"through {', '.join(f'{name} chain {index}' for name, index in blocks) or 'no partition'}, "
                        f"{len(flops)} top flops")
    missing = scan_flops - set(on_chain)
    twice = [flop for flop, count in on_chain.items() if count > 1]
    report.item("top scan chains", not missing and not twice,
                f"{len(on_chain)} of {len(scan_flops)} top scan flops on chains, {len(missing)} left out, {len(twice)} twice")

    check_layers(report, "top", values, block_limits, design)

    # the stream ports count as units of their own, by their pins
    ports = defaultdict(list)
    for name, (use, shapes) in design.pins.items():
        for stream in ("sensor", "spike"):
            if name.startswith(stream + "_"):
                ports[f"{stream} pins"] += [shape[1:] for shape in shapes]
    check_spares(report, "top", design, masters, ports)


def check_tree(report, results, eco):
    """Spare flops against the clock tree of the routed layouts."""
    for level, block, stage in (("core", PARTITION, "final"), ("top", TOP, "eco_final" if eco else "final")):
        values = settings(block, results)
        masters = read_lefs(values["flow::lefs"].split())
        design = read_def(os.path.join(results, block, stage, f"{stage}.def"), masters)
        check_spare_leaves(report, level, design, masters)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--results", default="build")
    parser.add_argument("--core-def")
    parser.add_argument("--top-def")
    parser.add_argument("--eco", action="store_true",
                        help="hold the top to the change order's spike pins; the top defaults to the ECO's layout")
    parser.add_argument("--stage", choices=["place", "final"], default="place",
                        help="final also holds the spare flops to the routed clock tree")
    args = parser.parse_args()
    core_def = args.core_def or os.path.join(args.results, PARTITION, "place", "place.def")
    top_def = args.top_def or os.path.join(args.results, TOP, "place", "place.def")
    if args.eco and not args.top_def:
        top_def = os.path.join(args.results, TOP, "eco_final", "eco_final.def")

    report = Report()
    try:
        top_values = settings(TOP, args.results)
        partition_values = settings(PARTITION, args.results)
        partition = check_partition(report, args.results, core_def, top_values["scan_no_end"])
        check_top(report, args.results, top_def, partition, partition_values, args.eco)
        if args.stage == "final":
            check_tree(report, args.results, args.eco)
        else:
            print("NOT RUN  spare flops by clock leaves: placement has no clock tree (--stage final)")
    except (OSError, KeyError, ValueError, RuntimeError, AttributeError) as error:
        report.item("floorplan check", False, f"{type(error).__name__}: {error}")

    print(f"floorplan check: {report.failures} failed" if report.failures else "floorplan check: all items pass")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
