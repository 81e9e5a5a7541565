# Picture of a layout with its spare cells marked, for klayout -zz:
#   klayout -zz -r scripts/spare_picture.py -rd gds=GDS -rd def=DEF -rd png=PNG [-rd um_per_pixel=0.25]
# The layout is drawn with its cells and macros as outlines and the
# spares as filled boxes, each cluster under one mark.

import re

import pya

scale = float(um_per_pixel) if "um_per_pixel" in globals() else 0.25  # noqa: F821

layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()

# labels and the name frames of the memories' empty cells dropped, since
# at this scale they only cover the cells
for cell in [cell for cell in layout.each_cell() if cell.is_ghost_cell() or cell.is_empty()]:
    cell.clear()
    cell.ghost_cell = False
for cell in layout.each_cell():
    for index in layout.layer_indexes():
        texts = [shape for shape in cell.shapes(index).each(pya.Shapes.STexts)]
        for shape in texts:
            cell.shapes(index).erase(shape)

# spare cells from the DEF, grouped by cluster
with open(def_path if "def_path" in globals() else globals()["def"]) as handle:  # noqa: F821
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
clusters = {}
for match in re.finditer(r"- (spare_(\S+?)_(?:tie|[a-z0-9]+_\d+)) \S+ .*?\( (-?\d+) (-?\d+) \)", text):
    x, y = float(match.group(3)) / units, float(match.group(4)) / units
    clusters.setdefault(match.group(2), []).append((x, y))
if not clusters:
    raise SystemExit("spare_picture: no spare cells in the DEF")

marks = layout.layer(999, 0)
for points in clusters.values():
    for x, y in points:
        box = pya.DBox(x - 0.3, y - 0.3, x + 1.2, y + 0.6)
        top.shapes(marks).insert(box)
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    top.shapes(marks).insert(pya.DBox(min(xs) - 2.0, min(ys) - 2.0, max(xs) + 3.0, max(ys) + 2.0))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    properties = pya.LayerPropertiesNode()
    properties.source = node.source
    if node.source_layer == 999:
        properties.fill_color = 0xd01010
        properties.frame_color = 0xd01010
        properties.dither_pattern = 0
        properties.width = 2
    else:
        properties.visible = node.source_layer in (100, 235)
        properties.fill_color = 0xb0b0b0
        properties.frame_color = 0x909090
        properties.dither_pattern = 1
    view.set_layer_properties(iterator, properties)
    iterator.next()
view.zoom_fit()
box = top.dbbox()
width = int(box.width() / scale)
height = int(box.height() / scale)
view.save_image(png, width, height)  # noqa: F821
print(f"spare_picture: {sum(len(p) for p in clusters.values())} spares in {len(clusters)} clusters, {width} x {height} pixels")
