# ------------------------------------------------------------------------------
# layout_picture.py   Floorplan picture of a routed database
# ------------------------------------------------------------------------------

import os
import re
import sys

import numpy as np
import odb
import klayout.db as kdb
import klayout.lay as lay

database_file, png_file = sys.argv[1], sys.argv[2]
if not os.path.isfile(database_file):
    sys.exit(f"layout_picture: no database {database_file}")

database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def microns(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


die = microns(block.getDieArea())
core = microns(block.getCoreArea())

# ==============================================================================
# Macros and keep-out
# ==============================================================================

# Image and mask SRAMs are told apart by their place in the hierarchy
# (u_image_sram_N and u_mask_sram_N inside the image memory).
srams = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock() or inst.getName() == "u_pll":
        continue
    match = re.search(r"u_(image|mask)_sram_(\d+)", inst.getName())
    if match is None:
        sys.exit(f"layout_picture: macro {inst.getName()} is neither an image nor a mask SRAM")
    srams.append((match.group(1), int(match.group(2)), microns(inst.getBBox())))
image_count = sum(1 for kind, _, _ in srams if kind == "image")
mask_count = len(srams) - image_count
if image_count == 0 or mask_count == 0:
    sys.exit(f"layout_picture: {image_count} image and {mask_count} mask SRAMs found")

pll_inst = block.findInst("u_pll")
if pll_inst is None:
    sys.exit("layout_picture: no instance u_pll")
pll = microns(pll_inst.getBBox())


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


keepouts = [microns(blockage.getBBox()) for blockage in block.getBlockages()]
keepouts = [box for box in keepouts if overlaps(box, pll)]
if not keepouts:
    sys.exit("layout_picture: no placement blockage around u_pll")
keepout_margin = min(pll[0] - keepouts[0][0], pll[1] - keepouts[0][1])

# ==============================================================================
# Standard-cell density
# ==============================================================================

# Fill and tap cells cover every free site, so they are left out.
skipped_types = {"CORE_SPACER", "CORE_WELLTAP"}
centre_x, centre_y, cell_area = [], [], []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in skipped_types:
        continue
    box = microns(inst.getBBox())
    centre_x.append((box[0] + box[2]) / 2)
    centre_y.append((box[1] + box[3]) / 2)
    cell_area.append((box[2] - box[0]) * (box[3] - box[1]))

bin_size = 2.16
edges_x = np.arange(core[0], core[2] + bin_size / 2, bin_size)
edges_y = np.arange(core[1], core[3] + bin_size / 2, bin_size)
cell_sum, _, _ = np.histogram2d(centre_x, centre_y, bins=[edges_x, edges_y], weights=cell_area)

# A bin is measured against its free area, so that bins along the macro edges
# do not read low. Bins less than a quarter free are not drawn.
free = np.full(cell_sum.shape, bin_size * bin_size)
for box in [sram_box for _, _, sram_box in srams] + keepouts:
    for column in range(len(edges_x) - 1):
        width = min(box[2], edges_x[column + 1]) - max(box[0], edges_x[column])
        if width <= 0:
            continue
        for row in range(len(edges_y) - 1):
            height = min(box[3], edges_y[row + 1]) - max(box[1], edges_y[row])
            if height > 0:
                free[column, row] -= width * height
density = np.where(free > 0.25 * bin_size * bin_size, cell_sum / np.maximum(free, 1e-9), 0.0)

# ==============================================================================
# Debug clock structure
# ==============================================================================

trunk_names = ["dbg_clock_root", "clock_trunk_north", "clock_trunk_down", "clock_spine_net"]
trunk_nets = [block.findNet(name) for name in trunk_names]
if None in trunk_nets:
    sys.exit("layout_picture: missing clock net " + trunk_names[trunk_nets.index(None)])
# The tree builder takes each rib tap's place with a root buffer of its own,
# whose output net it names clknet_0_clock_rib_N.
rib_nets = [net for net in block.getNets() if re.fullmatch(r"clknet_0_clock_rib_\d+", net.getName())]
if not rib_nets:
    sys.exit("layout_picture: no rib nets clknet_0_clock_rib_N")
clock_buffers = {}
for name in ["clock_root", "clock_trunk", "clock_spine"]:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"layout_picture: no instance {name}")
    clock_buffers[name] = microns(inst.getBBox())


def wire_segments(net):
    if net.getWire() is None:
        sys.exit(f"layout_picture: net {net.getName()} has no routed wire")
    segments = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if not shape.shape.isVia():
                segments.append(microns(shape.shape))
    return segments


trunk_wires = [segment for net in trunk_nets for segment in wire_segments(net)]
rib_wires = [segment for net in rib_nets for segment in wire_segments(net)]

# ==============================================================================
# Pins by interface
# ==============================================================================

pin_groups = [
    ("HANDSHAKE PINS", r"dom_(drain|stop)_(req|ack)", 0x1f4e9c),
    ("PROGRESS PINS", r"dom_progress", 0x2aa7c9),
    ("CLOCK PINS", r"pll_ref_clk|dbg_clk_out", 0xd01fb0),
    ("DUMP CHAIN, STROBE PINS", r"dump_chain|dump_strobe", 0x7a4a12),
    ("APB, IRQ PINS", r"apb_|irq", 0x2e8b3a),
    ("SCAN, TEST, RESET PINS", r"scan_|test_mode|ccu_rst_n", 0x7a7a7a),
]
pins = [[] for _ in pin_groups]
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    group = next((index for index, entry in enumerate(pin_groups) if re.match(entry[1], name)), None)
    if group is None:
        sys.exit(f"layout_picture: port {name} belongs to no pin group")
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pins[group].append(microns(box))

# ==============================================================================
# Drawing
# ==============================================================================

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
font = kdb.TextGenerator.default_generator()
styles = []


def layer(fill, frame=None, dither=0, width=1, line_style=0):
    index = layout.layer(len(styles) + 1, 0)
    styles.append((index, fill, fill if frame is None else frame, dither, width, line_style))
    return index


def box(index, x0, y0, x1, y1):
    top.shapes(index).insert(kdb.DBox(x0, y0, x1, y1))


def text(index, string, x, y, height, centred=False):
    glyphs = font.text(string, layout.dbu, height)
    if centred:
        extent = glyphs.bbox()
        x -= extent.width() * layout.dbu / 2
        y -= extent.height() * layout.dbu / 2
    top.shapes(index).insert(glyphs.moved(round(x / layout.dbu), round(y / layout.dbu)))


def stroke(index, segments, width):
    for x0, y0, x1, y1 in segments:
        if x1 - x0 >= y1 - y0:
            middle = (y0 + y1) / 2
            box(index, x0 - width / 2, middle - width / 2, x1 + width / 2, middle + width / 2)
        else:
            middle = (x0 + x1) / 2
            box(index, middle - width / 2, y0 - width / 2, middle + width / 2, y1 + width / 2)


# Density ramp from pale yellow through orange to dark red
ramp_anchors = np.array([[255, 247, 200], [253, 190, 90], [232, 85, 40], [150, 10, 35]])
levels = 10


def ramp(level):
    position = level / (levels - 1) * (len(ramp_anchors) - 1)
    low = min(int(position), len(ramp_anchors) - 2)
    red, green, blue = ramp_anchors[low] + (ramp_anchors[low + 1] - ramp_anchors[low]) * (position - low)
    return (int(red) << 16) | (int(green) << 8) | int(blue)


density_layers = [layer(ramp(level)) for level in range(levels)]
for column in range(density.shape[0]):
    for row in range(density.shape[1]):
        if density[column, row] < 0.02:
            continue
        level = min(int(density[column, row] * levels), levels - 1)
        box(density_layers[level], edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1])

core_layer = layer(0x5a7da8, dither=1, width=1, line_style=2)
box(core_layer, *core)
die_layer = layer(0x202020, dither=1, width=2)
box(die_layer, *die)

keepout_layer = layer(0xd0405a, 0xa0203c, dither=5, width=1)
for keepout in keepouts:
    region = kdb.Region(kdb.Box(*[round(value / layout.dbu) for value in keepout]))
    region -= kdb.Region(kdb.Box(*[round(value / layout.dbu) for value in pll]))
    top.shapes(keepout_layer).insert(region)
pll_layer = layer(0x7b3fa0, 0x4a1f66)
box(pll_layer, *pll)

image_layer = layer(0x3b6fb6, 0x1d3f70)
mask_layer = layer(0x2f9e8f, 0x14574e)
label_layer = layer(0xffffff)
for kind, number, sram_box in srams:
    box(image_layer if kind == "image" else mask_layer, *sram_box)
    middle_x = (sram_box[0] + sram_box[2]) / 2
    middle_y = (sram_box[1] + sram_box[3]) / 2
    text(label_layer, "IMAGE" if kind == "image" else "MASK", middle_x, middle_y + 2.6, 3.0, centred=True)
    text(label_layer, str(number), middle_x, middle_y - 2.6, 3.0, centred=True)
text(label_layer, "PLL", (pll[0] + pll[2]) / 2, (pll[1] + pll[3]) / 2 + 2.6, 3.6, centred=True)
text(label_layer, "U_PLL", (pll[0] + pll[2]) / 2, (pll[1] + pll[3]) / 2 - 2.6, 3.0, centred=True)

# Clock wires are far thinner than a pixel, so they are drawn 1.2 um wide.
rib_layer = layer(0x2050ff)
stroke(rib_layer, rib_wires, 1.2)
trunk_layer = layer(0x000000)
stroke(trunk_layer, trunk_wires, 1.6)
buffer_layer = layer(0x000000)
backing_layer = layer(0xffffff, 0x000000)
buffer_text = layer(0x000000)
for name, (x0, y0, x1, y1) in clock_buffers.items():
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    box(buffer_layer, x - 1.8, y - 1.8, x + 1.8, y + 1.8)
    label = name.split("_")[1].upper()
    label_x, label_y = x + 2.5, y - 7.5
    if x > core[2] - 60.0:
        label_x = x - 2.5 - len(label) * 2.6
    box(backing_layer, label_x - 0.8, label_y - 0.8, label_x + len(label) * 2.6, label_y + 3.8)
    text(buffer_text, label, label_x, label_y, 3.0)

# Ticks point out of the die from the edge that each pin sits on
tick_length = 4.0
tick_width = 0.6
pin_layers = [layer(colour) for _, _, colour in pin_groups]
for group, boxes in enumerate(pins):
    for x0, y0, x1, y1 in boxes:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = [y - die[1], die[3] - y, x - die[0], die[2] - x]
        side = distances.index(min(distances))
        if side == 0:
            box(pin_layers[group], x - tick_width / 2, die[1] - tick_length, x + tick_width / 2, die[1])
        elif side == 1:
            box(pin_layers[group], x - tick_width / 2, die[3], x + tick_width / 2, die[3] + tick_length)
        elif side == 2:
            box(pin_layers[group], die[0] - tick_length, y - tick_width / 2, die[0], y + tick_width / 2)
        else:
            box(pin_layers[group], die[2], y - tick_width / 2, die[2] + tick_length, y + tick_width / 2)

# ==============================================================================
# Legend
# ==============================================================================

legend_text = layer(0x202020)
swatch = 4.0
line_step = 6.0
legend_top = die[1] - tick_length - 7.0


def entry(index, string, column_x, line):
    y = legend_top - line * line_step
    box(index, column_x, y - swatch, column_x + swatch, y)
    text(legend_text, string, column_x + swatch + 2.0, y - swatch + 0.5, 3.0)


entry(image_layer, f"IMAGE SRAM ({image_count})", die[0], 0)
entry(mask_layer, f"MASK SRAM ({mask_count})", die[0], 1)
entry(pll_layer, "PLL", die[0], 2)
entry(keepout_layer, f"PLL KEEP-OUT, {keepout_margin:.1f} UM", die[0], 3)

column = die[0] + 72.0
entry(trunk_layer, "CLOCK ROOT, TRUNK, SPINE", column, 0)
entry(rib_layer, "CLOCK RIBS", column, 1)
entry(die_layer, "DIE OUTLINE", column, 2)
entry(core_layer, "CORE OUTLINE", column, 3)
scale_y = legend_top - 4 * line_step - swatch / 2
box(legend_text, column, scale_y - 0.5, column + 50.0, scale_y + 0.5)
box(legend_text, column, scale_y - 1.5, column + 0.5, scale_y + 1.5)
box(legend_text, column + 49.5, scale_y - 1.5, column + 50.0, scale_y + 1.5)
text(legend_text, "50 UM", column + 53.0, scale_y - 1.5, 3.0)

column = die[0] + 152.0
for line, (name, _, _) in enumerate(pin_groups[:4]):
    entry(pin_layers[line], name, column, line)
column += 66.0
for line, (name, _, _) in enumerate(pin_groups[4:]):
    entry(pin_layers[line + 4], name, column, line)

# Density scale, one swatch a level
scale_top = legend_top - 2 * line_step
text(legend_text, f"CELL AREA PER {bin_size:.2f} UM BIN, PERCENT", column, scale_top - swatch + 0.5, 3.0)
step = 6.0
for level in range(levels):
    x = column + level * step
    box(density_layers[level], x, scale_top - line_step - swatch, x + step, scale_top - line_step)
for percent in (0, 50, 100):
    x = column + percent / 100 * levels * step
    text(legend_text, str(percent), x, scale_top - line_step - swatch - 3.5, 3.0, centred=True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
cellview = view.create_layout(False)
view.cellview(cellview).layout().assign(layout)
view.cellview(cellview).cell = view.cellview(cellview).layout().top_cell()
for index, fill, frame, dither, width, line_style in styles:
    info = layout.get_info(index)
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.width = width
    props.line_style = line_style
    view.insert_layer(view.end_layers(), props)
view.max_hier()

extent = top.dbbox()
margin = 4.0
target = kdb.DBox(extent.left - margin, extent.bottom - margin, extent.right + margin, extent.top + margin)
picture_width = 1200
picture_height = round(picture_width * target.height() / target.width())
view.save_image_with_options(png_file, picture_width, picture_height, 0, 2, 0, target, False)
print(f"layout_picture: {png_file}, {picture_width} x {picture_height} px, "
      f"{image_count} image and {mask_count} mask SRAMs, {len(cell_area)} cells, "
      f"{len(rib_nets)} ribs, {sum(len(boxes) for boxes in pins)} pins")
