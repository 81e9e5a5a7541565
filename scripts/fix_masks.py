"""Compare the GDS of a metal-only fix with its base, layer by layer.

    klayout -zz -r scripts/fix_masks.py -rd base=BASE.gds -rd fix=FIX.gds \
        -rd out=masks.tsv [-rd held="M8 V8 M9"]

Cell placements other than vias must be equal, and no layer outside the
routing metals and their vias may change. A layer named in held must not
change either. The table lists each layer with the area that differs in
the top cell's own shapes and the via placements that differ; a via
placement counts on every layer of its via cell. Nothing is flattened:
top-cell shapes are compared per layer, vias as placements.
"""

import collections
import os
import re
import sys

import pya


def fail(message):
    print(f"masks: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
names = {}
with open(os.path.join(platform, "KLayout", "asap7.lyp")) as handle:
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)</name>", handle.read()):
        names[(int(match.group(1)), int(match.group(2)))] = f"{match.group(3)} {match.group(4)}"
if not names:
    fail("no layer names read from the platform's layer properties")

routing = re.compile(r"^(M[1-9]|V[1-8]) ")
held = globals().get("held", "").split()


def is_via(cell):
    return cell.name.upper().startswith("VIA")


def load(path):
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    placements = collections.Counter()
    vias = collections.Counter()
    via_layers = {}
    for inst in top.each_inst():
        cell = inst.cell
        key = (cell.name, str(inst.cplx_trans))
        if is_via(cell):
            if inst.is_regular_array():
                fail(f"via array of {cell.name} is not handled")
            vias[key] += 1
            if cell.name not in via_layers:
                via_layers[cell.name] = set()
                for index in layout.layer_indexes():
                    if not cell.bbox_per_layer(index).empty():
                        info = layout.get_info(index)
                        via_layers[cell.name].add((info.layer, info.datatype))
        else:
            placements[key] += 1
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.shapes(index).is_empty():
            shapes[(info.layer, info.datatype)] = pya.Region(top.shapes(index))
    return placements, vias, via_layers, shapes, layout.dbu


base_placements, base_vias, base_via_layers, base_shapes, dbu = load(globals()["base"])
fix_placements, fix_vias, fix_via_layers, fix_shapes, _ = load(globals()["fix"])
via_layers = {**base_via_layers, **fix_via_layers}

errors = []
moved = (base_placements - fix_placements) + (fix_placements - base_placements)
if moved:
    example = sorted(moved)[0]
    errors.append(f"{sum(moved.values())} cell placements differ, such as {example[0]} at {example[1]}")

via_added = collections.Counter()
via_removed = collections.Counter()
for (cell, _), count in (fix_vias - base_vias).items():
    for key in via_layers[cell]:
        via_added[key] += count
for (cell, _), count in (base_vias - fix_vias).items():
    for key in via_layers[cell]:
        via_removed[key] += count

rows = []
for key in sorted(set(base_shapes) | set(fix_shapes) | set(via_added) | set(via_removed)):
    name = names.get(key, f"{key[0]}/{key[1]}")
    old = base_shapes.get(key, pya.Region())
    new = fix_shapes.get(key, pya.Region())
    added = (new - old).area() * dbu * dbu
    removed = (old - new).area() * dbu * dbu
    changed = added > 0 or removed > 0 or via_added[key] or via_removed[key]
    rows.append((name, key, added, removed, via_added[key], via_removed[key], changed))
    if changed and not routing.match(name):
        errors.append(f"{name} changed, which is not a routing layer")
    if changed and name.split()[0] in held:
        errors.append(f"{name} changed, which is held")

with open(globals()["out"], "w") as handle:
    handle.write("# written by scripts/fix_masks.py\n")
    handle.write("layer\tgds\tadded_um2\tremoved_um2\tvias_added\tvias_removed\tchanged\n")
    for name, key, added, removed, vadd, vrem, changed in rows:
        handle.write(f"{name}\t{key[0]}/{key[1]}\t{added:.4f}\t{removed:.4f}\t{vadd}\t{vrem}\t{'yes' if changed else 'no'}\n")
for name, key, added, removed, vadd, vrem, changed in rows:
    if changed:
        print(f"masks: {name} ({key[0]}/{key[1]}) changed: {added:.4f} um2 added, {removed:.4f} um2 removed, "
              f"{vadd} via placements added, {vrem} removed")
print(f"masks: {sum(base_placements.values())} cell placements, {sum(moved.values())} differ")
if errors:
    for error in errors:
        print(f"masks: {error}", file=sys.stderr)
    sys.exit(1)
