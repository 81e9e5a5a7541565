# Picture of a metal-only fix, for klayout -zz:
#   klayout -zz -r scripts/fix_picture.py -rd base=BASE.gds -rd gds=FIX.gds -rd def=FIX.def
#       -rd spares=spares_used.txt -rd png=PNG [-rd title=fix] [-rd region="495 5 515 62"] [-rd um_per_pixel=0.03]
# The region is drawn with the wiring that the fix left alone in grey,
# the wiring that it added in one colour a layer, and the spare cells
# that it used as filled boxes, on the grid of the DRC windows.

import math
import re

import pya

WINDOW_UM = 10.0

settings = globals()
region = [float(value) for value in settings.get("region", "495 5 515 62").split()]
scale = float(settings.get("um_per_pixel", "0.03"))
revision = settings.get("title", "fix")
area = pya.DBox(*region)

metals = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70)]
cuts = [21, 25, 35, 45, 55, 65]
colours = {"M1": 0x3050e0, "M2": 0x00a0c0, "M3": 0x20a020, "M4": 0xd09000, "M5": 0xe05000, "M6": 0xb000b0, "M7": 0x6b3a1a}


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def flat(layout, number, box):
    index = layout.find_layer(number, 0)
    if index is None:
        return pya.Region()
    search = box.to_itype(layout.dbu)
    shapes = pya.Region(layout.top_cell().begin_shapes_rec_overlapping(index, search))
    return (shapes & pya.Region(search)).merged()


base = load(settings["base"])
fixed = load(settings["gds"])
if abs(base.dbu - fixed.dbu) > 1e-9:
    raise SystemExit("fix_picture: the two layouts differ in database unit")
dbu = fixed.dbu

# used spares, placed from the DEF and sized from their cell boundary
with open(settings["def"]) as handle:
    def_text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
with open(settings["spares"]) as handle:
    spare_names = [line.split()[0] for line in handle if line.strip()]
if not spare_names:
    raise SystemExit("fix_picture: no spares listed")
spares = {}
for name in spare_names:
    match = re.search(rf"-\s+{re.escape(name)}\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;", def_text)
    if not match:
        raise SystemExit(f"fix_picture: spare {name} is not in the DEF")
    cell = fixed.cell(match.group(1))
    boundary = fixed.find_layer(100, 0)
    if cell is None or boundary is None:
        raise SystemExit(f"fix_picture: no cell boundary for {match.group(1)}")
    size = cell.dbbox_per_layer(boundary)
    x, y = int(match.group(2)) / units, int(match.group(3)) / units
    spares[name] = pya.DBox(x, y, x + size.width(), y + size.height())

# picture layout, in the fix's database unit
picture = pya.Layout()
picture.dbu = dbu
top = picture.create_cell("fix_picture")


def layer(number, name):
    return picture.layer(pya.LayerInfo(number, 0, name))


old_layer = layer(2, "wiring kept")
removed_layer = layer(3, "wiring removed")
added = {}
for offset, (name, number) in enumerate(metals):
    before = flat(base, number, area)
    after = flat(fixed, number, area)
    top.shapes(old_layer).insert(after & before)
    top.shapes(removed_layer).insert(before - after)
    if not (after - before).is_empty():
        added[name] = layer(10 + offset, f"new {name}")
        top.shapes(added[name]).insert(after - before)

via_layer = layer(20, "new via")
vias = pya.Region()
for number in cuts:
    vias += flat(fixed, number, area) - flat(base, number, area)
top.shapes(via_layer).insert(vias)

spare_layer = layer(30, "used spare")
for box in spares.values():
    top.shapes(spare_layer).insert(pya.DBox(box))

# window grid with column and row, split as the DRC deck splits the die
die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", def_text)
if not die:
    raise SystemExit("fix_picture: no die area from the origin in the DEF")
die_width, die_height = int(die.group(1)) / units, int(die.group(2)) / units
window_width = die_width / math.ceil(die_width / WINDOW_UM - 1e-9)
window_height = die_height / math.ceil(die_height / WINDOW_UM - 1e-9)
grid_layer = layer(40, "window grid")
text_layer = layer(50, "labels")
text_size = 14 * scale
columns = range(math.floor(area.left / window_width), math.ceil(area.right / window_width))
rows = range(math.floor(area.bottom / window_height), math.ceil(area.top / window_height))
for column in columns:
    x = column * window_width
    if x > area.left:
        top.shapes(grid_layer).insert(pya.DPath([pya.DPoint(x, area.bottom), pya.DPoint(x, area.top)], 2 * scale))
for row in rows:
    y = row * window_height
    if y > area.bottom:
        top.shapes(grid_layer).insert(pya.DPath([pya.DPoint(area.left, y), pya.DPoint(area.right, y)], 2 * scale))
    for column in columns:
        corner_x = max(column * window_width, area.left) + 4 * scale
        corner_y = min((row + 1) * window_height, area.top) - 4 * scale
        label = pya.DText(f"{column},{row}", pya.DTrans(corner_x, corner_y), text_size, 0)
        label.halign = pya.HAlign.HAlignLeft
        label.valign = pya.VAlign.VAlignTop
        top.shapes(text_layer).insert(label)

# spare clusters, each named beside its frame; the members are listed in
# the legend, since beside the cells they would hide the new wiring
clusters = {}
for name, box in spares.items():
    cluster, kind = re.match(r"(spare_\d+_\d+)_(\S+)", name).groups()
    clusters.setdefault(cluster, []).append((kind, box))
for cluster, members in sorted(clusters.items()):
    bound = pya.DBox()
    for _, box in members:
        bound += box
    bound.enlarge(0.4, 0.4)
    top.shapes(spare_layer).insert(bound)
    if bound.left - area.left > 5.0:
        label = pya.DText(cluster, pya.DTrans(bound.left - 0.3, bound.center().y), text_size * 1.2, 0)
        label.halign = pya.HAlign.HAlignRight
        label.valign = pya.VAlign.VAlignCenter
    else:
        label = pya.DText(cluster, pya.DTrans(bound.left, bound.top + 0.2), text_size * 1.2, 0)
        label.valign = pya.VAlign.VAlignBottom
    top.shapes(text_layer).insert(label)

# legend, in a panel right of the region
legend_layer = layer(60, "legend frame")
entries = [(spare_layer, "used spare cell"), (via_layer, "new via cut")]
entries += [(index, f"new {name} wire") for name, index in added.items()]
entries += [(removed_layer, "wiring removed"), (old_layer, "wiring kept, M1 to M7"),
            (grid_layer, f"DRC window (column,row), {window_width:.2f} um")]
notes = [f"{revision}: STATUS.DROPPED", f"x {region[0]:g} to {region[2]:g} um, y {region[1]:g} to {region[3]:g} um"]
for cluster, members in sorted(clusters.items()):
    notes.append(f"{cluster}:")
    notes.append("  " + ", ".join(sorted(kind for kind, _ in members)))
step = 1.6
panel_left = area.right + 1.0
panel = pya.DBox(panel_left, area.top - step * (len(entries) + len(notes) + 1.5), panel_left + 13.0, area.top)
top.shapes(legend_layer).insert(panel)
y = area.top - step
for text in notes[:2]:
    label = pya.DText(text, pya.DTrans(panel_left + 0.6, y), text_size * 1.1, 0)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    y -= step * 0.8
y -= step * 0.5
for index, text in entries:
    top.shapes(index).insert(pya.DBox(panel_left + 0.6, y - 0.5, panel_left + 2.0, y + 0.5))
    label = pya.DText(text, pya.DTrans(panel_left + 2.6, y), text_size, 0)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    y -= step
y -= step * 0.3
for text in notes[2:]:
    label = pya.DText(text, pya.DTrans(panel_left + 0.6, y), text_size, 0)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(text_layer).insert(label)
    y -= step * 0.8

# drawing
view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("default-text-size", str(text_size))
style = {
    old_layer: (0xe6e6e6, 0xe6e6e6, 0, 0),
    removed_layer: (0x404040, 0x404040, 1, 1),
    via_layer: (0x000000, 0x000000, 0, 3),
    spare_layer: (0xd01010, 0xd01010, 2, 2),
    grid_layer: (0x4080ff, 0x4080ff, 1, 1),
    text_layer: (0x000000, 0x000000, 1, 0),
    legend_layer: (0x606060, 0x606060, 1, 1),
}
for name, index in added.items():
    style[index] = (colours[name], colours[name], 0, 3)
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    properties = pya.LayerPropertiesNode()
    properties.source = node.source
    index = picture.find_layer(node.source_layer, 0)
    fill, frame, dither, width = style.get(index, (0x000000, 0x000000, 1, 1))
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = width
    if index == removed_layer:
        properties.line_style = 2
    view.set_layer_properties(iterator, properties)
    iterator.next()
shown = pya.DBox(area.left - 0.5, min(area.bottom, panel.bottom) - 0.5, panel.right + 0.5, area.top + 0.5)
view.zoom_box(shown)
width = int(shown.width() / scale)
height = int(shown.height() / scale)
view.save_image(settings["png"], width, height)
print(f"fix_picture: {len(spares)} spares, new wiring on {' '.join(added) or 'no layer'}, "
      f"{vias.count()} new via cuts, {width} x {height} pixels")
