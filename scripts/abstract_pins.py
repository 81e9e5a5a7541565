"""Move the block's own wire on each signal pin of an abstract LEF, which
the abstract lists as an obstruction, into the pin. With SUPPLY_LAYER, keep
only that layer's shapes in the supply pins and move the rest into the
obstructions.

    python3 scripts/abstract_pins.py BLOCK.lef EDGE_UM [SUPPLY_LAYER]
"""

import re
import sys

path, edge = sys.argv[1], float(sys.argv[2])
supply_layer = sys.argv[3] if len(sys.argv) > 3 else None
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


# Coordinates keep up to six decimals. Six significant digits, as the
# general float format gives, moved the top's east edge at 1015.848 um
# out to 1015.85 um.
def rect_line(box, indent):
    return indent + "RECT  " + " ".join(f"{value:.6f}".rstrip("0").rstrip(".") for value in box) + " ;"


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

kept = {}
for index, (layer, box) in enumerate(obstructions):
    if index not in owners:
        kept.setdefault(layer, []).append(box)

# The abstract keeps the supply metal within EDGE_UM of the edge, which
# cuts the rails and straps below the pin layer into short pieces there.
# Those pieces are no place to connect, so they only block.
supply_moved = 0
if supply_layer:
    for match in list(re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S)):
        name, body = match.group(1), match.group(2)
        if not re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = list(rectangles(body))
        straps = [box for layer, box in shapes if layer == supply_layer]
        if not straps:
            sys.exit(f"abstract_pins: {path}: supply pin {name} has no shape on {supply_layer}")
        for layer, box in shapes:
            if layer != supply_layer:
                kept.setdefault(layer, []).append(box)
                supply_moved += 1
        port = [f"      LAYER {supply_layer} ;"] + [rect_line(box, "        ") for box in straps]
        header = body[:body.index("\n    PORT\n")]
        pins_text = f"\n  PIN {name}\n{header}\n    PORT\n" + "\n".join(port) + f"\n    END\n  END {name}"
        text = text.replace(match.group(0), pins_text)

obs_start = text.index("\n  OBS\n")
obs_end = text.index("\n  END\n", obs_start)
body = "\n  OBS"
for layer, boxes in kept.items():
    body += f"\n    LAYER {layer} ;\n" + "\n".join(rect_line(box, "     ") for box in boxes)
text = text[:obs_start] + body + text[obs_end:]

with open(path, "w") as handle:
    handle.write(text)
print(f"abstract_pins: {len(owners)} obstruction rectangles moved into {len(set(owners.values()))} pins")
if supply_layer:
    print(f"abstract_pins: {supply_moved} supply pin rectangles off {supply_layer} moved into the obstructions")
