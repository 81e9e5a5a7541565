"""Pin and supply tables of the top's LEF abstracts, one section a revision."""

import argparse
import os
import re
import sys
from collections import defaultdict

from doc_tables import generated_line, list_table, write_document

BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")
EDGE_NAMES = {"N": "north", "S": "south", "E": "east", "W": "west"}
# pins sit on the die's edge; the abstract's cuts of rails and straps
# within this distance of it count as edge shapes
EDGE_TOLERANCE_UM = 0.05


class Lef:
    def __init__(self, path):
        self.path = path
        self.width = self.height = None
        self.pins = {}
        self.read()

    def read(self):
        with open(self.path) as handle:
            lines = handle.read().splitlines()
        pin = None
        layer = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                self.width, self.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
                self.pins[words[1]] = pin
            elif pin is None:
                continue
            elif words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if len(words) < 5 or layer is None:
                    raise ValueError(f"{self.path}:{number}: cannot read the shape '{line.strip()}'")
                pin["shapes"].append((layer, *map(float, words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if not pin["shapes"]:
                    raise ValueError(f"{self.path}:{number}: pin {pin['name']} has no shape")
                pin = None
        if self.width is None:
            raise ValueError(f"{self.path}: no SIZE")
        if not self.pins:
            raise ValueError(f"{self.path}: no PIN")

    def edge(self, box):
        x1, y1, x2, y2 = box
        edges = []
        if y1 <= EDGE_TOLERANCE_UM:
            edges.append(("S", (x1 + x2) / 2))
        if y2 >= self.height - EDGE_TOLERANCE_UM:
            edges.append(("N", (x1 + x2) / 2))
        if x1 <= EDGE_TOLERANCE_UM:
            edges.append(("W", (y1 + y2) / 2))
        if x2 >= self.width - EDGE_TOLERANCE_UM:
            edges.append(("E", (y1 + y2) / 2))
        return edges


def signal_pin(lef, pin):
    """Edge, position along it, layers and direction of one signal pin."""
    places = set()
    layers = set()
    for layer, *box in pin["shapes"]:
        edges = lef.edge(box)
        if len(edges) != 1:
            raise ValueError(f"{lef.path}: a shape of {pin['name']} lies on {len(edges)} edges")
        places.add((edges[0][0], round(edges[0][1], 3)))
        layers.add(layer)
    if len(places) != 1:
        raise ValueError(f"{lef.path}: {pin['name']} has shapes at {len(places)} places")
    edge, position = places.pop()
    return {"edge": edge, "position": position, "layers": sorted(layers),
            "direction": (pin["direction"] or "").lower()}


def group_rows(lef):
    """One row a single pin, or a bus on one edge with its range."""
    groups = defaultdict(list)
    for name, pin in lef.pins.items():
        if pin["use"] != "SIGNAL":
            continue
        place = signal_pin(lef, pin)
        match = BUS_BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        key = (base, place["edge"], place["direction"], tuple(place["layers"]))
        groups[key].append((bit, place["position"]))
    rows = []
    for (base, edge, direction, layers), bits in groups.items():
        bits.sort(key=lambda item: (item[0] is None, item[0]))
        positions = [position for _, position in bits]
        if bits[0][0] is None:
            if len(bits) != 1:
                raise ValueError(f"{lef.path}: {len(bits)} pins named {base}")
            label = base
            order = ""
        else:
            indices = [bit for bit, _ in bits]
            label = f"{base}[{max(indices)}:{min(indices)}]" if len(bits) > 1 else f"{base}[{indices[0]}]"
            if len(bits) > 1 and len(set(indices)) != len(indices):
                raise ValueError(f"{lef.path}: {base} repeats a bit")
            steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
            low_end = {"N": "west", "S": "west", "E": "south", "W": "south"}[edge]
            high_end = {"west": "east", "south": "north"}[low_end]
            if len(bits) == 1:
                order = ""
            elif all(step > 0 for step in steps):
                order = f"bit {min(indices)} at the {low_end} end"
            elif all(step < 0 for step in steps):
                order = f"bit {min(indices)} at the {high_end} end"
            else:
                order = "interleaved"
        rows.append({"label": label, "edge": edge, "direction": direction, "layers": ", ".join(layers),
                     "low": min(positions), "high": max(positions), "count": len(bits), "order": order})
    rows.sort(key=lambda row: ("NSWE".index(row["edge"]), row["low"], row["label"]))
    return rows


def supply_rows(lef):
    """Straps of each supply net on its top layer, and its other shapes."""
    rows = []
    for name, pin in sorted(lef.pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, *box in pin["shapes"]:
            by_layer[layer].append(box)
        top = max(by_layer, key=lambda layer: int(re.sub(r"\D", "", layer) or 0))
        straps = sorted(by_layer[top], key=lambda box: box[0])
        widths = {round(box[2] - box[0], 3) for box in straps}
        spans = {(box[1], box[3]) if box[3] - box[1] > box[2] - box[0] else (box[0], box[2]) for box in straps}
        centres = [(box[0] + box[2]) / 2 for box in straps]
        pitches = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        if len(widths) != 1 or len(pitches) > 1:
            raise ValueError(f"{lef.path}: {name} straps on {top} are not regular "
                             f"(widths {sorted(widths)}, pitches {sorted(pitches)})")
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in straps)
        edge_shapes = {layer: len(boxes) for layer, boxes in by_layer.items() if layer != top}
        for layer, boxes in by_layer.items():
            if layer == top:
                continue
            for box in boxes:
                if not lef.edge(box):
                    raise ValueError(f"{lef.path}: {name} has a {layer} shape away from the edge at {box}")
        rows.append({"net": name, "use": pin["use"].lower(), "layer": top, "count": len(straps),
                     "width": widths.pop(), "pitch": pitches.pop() if pitches else None,
                     "first": centres[0], "last": centres[-1], "vertical": vertical,
                     "span": spans, "edge_shapes": edge_shapes})
    if not rows:
        raise ValueError(f"{lef.path}: no supply pin")
    return rows


def revision_section(title, lef):
    rows = group_rows(lef)
    lines = [title, "-" * len(title), ""]
    counts = defaultdict(int)
    for row in rows:
        counts[row["edge"]] += row["count"]
    spread = ", ".join(f"{counts[edge]} on the {EDGE_NAMES[edge]}" for edge in "NSWE" if counts[edge])
    lines.append(f"Die {lef.width:.3f} x {lef.height:.3f} um, {sum(counts.values())} signal pins: {spread} "
                 f"edge. Positions are pin centres in um, along x for the north and south edges "
                 f"and along y for the east and west edges, from the die's lower left corner.")
    lines.append("")
    table = []
    for row in rows:
        where = f"{row['low']:.3f}" if row["count"] == 1 else f"{row['low']:.3f} to {row['high']:.3f}"
        table.append([f"``{row['label']}``", row["direction"], row["layers"], row["edge"], where, row["order"]])
    lines += list_table(["Port", "Direction", "Layer", "Edge", "Position (um)", "Order"], table, [30, 10, 8, 6, 22, 24])
    lines.append("")

    heading = f"Supply pins, {title[0].lower()}{title[1:]}"
    lines += [heading, "~" * len(heading), ""]
    table = []
    notes = []
    supplies = supply_rows(lef)
    for row in supplies:
        axis = "x" if row["vertical"] else "y"
        pitch = f"{row['pitch']:.3f}" if row["pitch"] is not None else "\\-"
        table.append([f"``{row['net']}``", row["layer"], str(row["count"]), f"{row['width']:.3f}", pitch,
                      f"{row['first']:.3f} to {row['last']:.3f} ({axis})"])
        if row["edge_shapes"]:
            shapes = ", ".join(f"{count} on {layer}" for layer, count in sorted(row["edge_shapes"].items()))
            notes.append(f"``{row['net']}`` {shapes}")
    lines += list_table(["Net", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap centres (um)"], table)
    lines.append("")
    vertical = all(row["vertical"] for row in supplies)
    extent = lef.height if vertical else lef.width
    if all(low <= EDGE_TOLERANCE_UM and high >= extent - EDGE_TOLERANCE_UM
           for row in supplies for low, high in row["span"]):
        lines.append(f"Every strap runs the die's full {'height' if vertical else 'width'} ({extent:.3f} um).")
        lines.append("")
    if notes:
        lines.append("The abstract also lists, as shapes of the same pins, the cut ends of the rails and "
                     "straps at the die's edge (" + "; ".join(notes) + "). They are the grid's ends, "
                     "not connection points: the chip connects to the straps on the top layer only.")
        lines.append("")
    return lines


def document(args):
    first = Lef(args.first)
    change = Lef(args.change_order)
    lines = [generated_line("scripts/pin_table.py"),
             "",
             "Pins of ELMSHORN-SNF",
             "====================",
             "",
             f"These tables are read from the LEF abstracts of {args.run} "
             f"(``{os.path.relpath(args.first)}`` and ``{os.path.relpath(args.change_order)}``).",
             ""]
    lines += revision_section("First revision", first)
    lines += revision_section("Change-order revision", change)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--first", required=True, help="LEF of the first revision")
    parser.add_argument("--change-order", required=True, help="LEF of the change-order revision")
    parser.add_argument("--run", required=True, help="the build that the LEFs come from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    return write_document("pin_table", args.out, document, args)


if __name__ == "__main__":
    sys.exit(main())
