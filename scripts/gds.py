"""Stream a routed DEF to GDS with KLayout, with the cells' layouts from
the kit. The memories have no layout in the kit and stay empty cells, as
black boxes.

    klayout -zz -r scripts/gds.py -rd def=IN.def -rd gds=OUT.gds

A level with hardened blocks names each as NAME:LEF:GDS in blocks, and
their own GDS replaces their abstracts:

    klayout -zz -r scripts/gds.py ... -rd blocks="snf_core:core.lef:core.gds"
"""

import glob
import os
import sys

import pya


# KLayout ends with status 0 on SystemExit with a message, so errors
# leave through sys.exit.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
black_boxes = ["fakeram_256x128", "fakeregfile_32x46"]
flavours = ["R", "L"]
blocks = [word.split(":") for word in globals().get("blocks", "").split()]
blocks = [(name, os.path.abspath(lef), gds) for name, lef, gds in blocks]

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in black_boxes]
    + [lef for _, lef, _ in blocks]
)
lefdef.macro_layout_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in flavours]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path := globals()["def"], options)

top = layout.top_cell()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in black_boxes:
        cell.clear_shapes()
    elif cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in [name for name, _, _ in blocks]:
        missing.append(cell.name)
if missing:
    fail(f"no layout for {len(missing)} cells, such as {missing[0]}")


def signature(cell):
    box = cell.bbox()
    shapes = sum(cell.shapes(index).size() for index in cell.layout().layer_indexes())
    return (box.left, box.bottom, box.right, box.top, cell.child_instances(), shapes)


def target_layer(info):
    index = layout.find_layer(info.layer, info.datatype)
    return index if index is not None else layout.insert_layer(pya.LayerInfo(info.layer, info.datatype))


# A block's cells join the top's by name where both are the same layout
# (kit cells, black boxes, equal vias), and are copied under a name of
# their own where they differ.
for name, _, path in blocks:
    source = pya.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        fail(f"{path} has a database unit of {source.dbu}, not {layout.dbu}")
    if source.cell(name) is None or layout.cell(name) is None:
        fail(f"{name} is missing from {path} or from the DEF")
    layers = {index: target_layer(source.get_info(index)) for index in source.layer_indexes()}
    tree = set(source.cell(name).called_cells()) | {source.cell(name).cell_index()}
    copies = {}
    for index in source.each_cell_bottom_up():
        if index not in tree:
            continue
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if cell.name == name:
            copy = existing
            copy.clear()
        elif existing is not None and signature(existing) == signature(cell):
            copies[index] = existing.cell_index()
            continue
        else:
            copy = layout.create_cell(cell.name if existing is None else f"{name}_{cell.name}")
        for layer, shapes_layer in layers.items():
            copy.shapes(shapes_layer).insert(cell.shapes(layer))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = copies[array.cell_index]
            copy.insert(array)
        copies[index] = copy.cell_index()
    print(f"gds: {name} taken from {path}")

# no timestamps, so that a rebuild gives the same file
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(globals()["gds"], save_options)
print(f"gds: {top.name} written to {globals()['gds']}, {layout.cells()} cells")
