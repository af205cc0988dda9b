# ------------------------------------------------------------------------------
# spare_image.py   Picture of the spare clusters over the placement
# ------------------------------------------------------------------------------

import math
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["ADDITIONAL_LEFS"].split()
reach_um = 25.0

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.instance_property_name = 1

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.bbox()

# ==============================================================================
# Clusters
# ==============================================================================

clusters = {}
for inst in top.each_inst():
    match = re.match(r"spare_(\d+)_", str(inst.property(1)))
    if not match:
        continue
    box = inst.bbox()
    index = int(match.group(1))
    clusters[index] = clusters[index] + box if index in clusters else box
if not clusters:
    sys.exit(f"no spare_* instances in {def_file}")

# A cluster is 2.2 x 1.1 um, a few pixels at this size, so each gets a
# marker 4 um square, and its reach is drawn as a circle.
spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
reach_layer = layout.layer(db.LayerInfo(1001, 0, "REACH"))
marker = int(2.0 / layout.dbu)
radius = int(reach_um / layout.dbu)
for box in clusters.values():
    centre = box.center()
    top.shapes(spare_layer).insert(db.Box(centre.x - marker, centre.y - marker, centre.x + marker, centre.y + marker))
    points = [db.Point(int(centre.x + radius * math.cos(2 * math.pi * step / 96)),
                       int(centre.y + radius * math.sin(2 * math.pi * step / 96))) for step in range(96)]
    top.shapes(reach_layer).insert(db.Polygon(points))

# ==============================================================================
# View
# ==============================================================================

# The die outline would cover every cell outline, so only the cells keep
# theirs. Names are left out.
outline = layout.find_layer("OUTLINE")
if outline is not None:
    top.shapes(outline).clear()
for cell in layout.each_cell():
    for layer_index in layout.layer_indexes():
        shapes = cell.shapes(layer_index)
        texts = [shape for shape in shapes.each(db.Shapes.STexts)]
        for shape in texts:
            shapes.erase(shape)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = layout.top_cell()

# Cell outlines, keep-outs, reach circles and cluster markers
styles = [
    ("OUTLINE", "#a0a8b8", "#d8dde6", 0),
    ("PLACEMENT_BLK", "#c04040", "#f0b0b0", 5),
    ("REACH", "#e08020", "#e08020", 1),
    ("SPARE", "#c00000", "#e00000", 0),
]
for name, frame, fill, dither in styles:
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        if info.name != name:
            continue
        props = lay.LayerPropertiesNode()
        props.source = f"{info.name} {info.layer}/{info.datatype}@1"
        props.frame_color = int(frame[1:], 16)
        props.fill_color = int(fill[1:], 16)
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)

view.max_hier()
view.zoom_box(die.to_dtype(layout.dbu))
view.save_image(png_file, 1200, round(1200 * die.height() / die.width()))
print(f"spare image: {len(clusters)} clusters drawn into {png_file}")
