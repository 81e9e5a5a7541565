"""Move the block's own wire on each signal pin of an abstract LEF, which
the abstract lists as an obstruction, into the pin.

    python3 scripts/abstract_pins.py BLOCK.lef EDGE_UM
"""

import re
import sys

path, edge = sys.argv[1], float(sys.argv[2])
with open(path) as handle:
    text = handle.read()

width, height = map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups())
interior = (edge, edge, width - edge, height - edge)


def rectangles(body):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield layer, tuple(map(float, words[1:5]))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def rect_line(box, indent):
    return indent + "RECT  " + " ".join(f"{value:g}" for value in box) + " ;"


pins = {}
for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
    if not re.search(r"USE (POWER|GROUND)", match.group(2)):
        pins[match.group(1)] = list(rectangles(match.group(2)))

obs_start = text.index("\n  OBS\n")
obs_end = text.index("\n  END\n", obs_start)
obstructions = list(rectangles(text[obs_start:obs_end]))

# Metal that touches a pin in a clean layout is the pin's own net. The
# closed interior, beyond EDGE_UM from the edge, is left alone.
owners = {}
for name, shapes in pins.items():
    for layer, box in shapes:
        for index, (other_layer, other) in enumerate(obstructions):
            if other_layer == layer and index not in owners and touch(box, other) and not overlap(other, interior):
                owners[index] = name

for name in pins:
    moved = [obstructions[index] for index, owner in owners.items() if owner == name]
    if not moved:
        continue
    lines = []
    for layer in sorted({layer for layer, _ in moved}):
        lines.append(f"      LAYER {layer} ;")
        lines += [rect_line(box, "        ") for other_layer, box in moved if other_layer == layer]
    pin = re.search(rf"\n  PIN {re.escape(name)}\n.*?\n    END\n", text, re.S)
    port_end = pin.end() - len("    END\n")
    text = text[:port_end] + "\n".join(lines) + "\n" + text[port_end:]

obs_start = text.index("\n  OBS\n")
obs_end = text.index("\n  END\n", obs_start)
kept = {}
for index, (layer, box) in enumerate(obstructions):
    if index not in owners:
        kept.setdefault(layer, []).append(box)
body = "\n  OBS"
for layer, boxes in kept.items():
    body += f"\n    LAYER {layer} ;\n" + "\n".join(rect_line(box, "     ") for box in boxes)
text = text[:obs_start] + body + text[obs_end:]

with open(path, "w") as handle:
    handle.write(text)
print(f"abstract_pins: {len(owners)} obstruction rectangles moved into {len(set(owners.values()))} pins")
