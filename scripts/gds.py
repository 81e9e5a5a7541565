"""Stream a routed DEF to GDS with KLayout, with the cells' layouts from
the kit. The memories have no layout in the kit and stay empty cells, as
black boxes.

    klayout -zz -r scripts/gds.py -rd def=IN.def -rd gds=OUT.gds
"""

import glob
import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
black_boxes = ["fakeram_256x128", "fakeregfile_32x46"]
flavours = ["R", "L"]

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in flavours]
    + [os.path.join(platform, "lef", f"{name}.lef") for name in black_boxes]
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
    elif cell.is_empty() and not cell.name.startswith("VIA"):
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {len(missing)} cells, such as {missing[0]}")

layout.write(globals()["gds"])
print(f"gds: {top.name} written to {globals()['gds']}, {layout.cells()} cells")
