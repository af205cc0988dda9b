# ------------------------------------------------------------------------------
# drc_windows.py   Windows judged by sign-off DRC draws
# ------------------------------------------------------------------------------

# Usage: $PYTHON_EXE drc_windows.py OUTPUT_TEXT DRC_RUN_FOLDER...
#
# Each sign-off drc run keeps the GDS of every window it judged in its drc
# folder. A window holds the shapes that touch a 9.79 x 9.94 um tile of the
# 30 x 15 grid over the die, so the centre of its via shapes names the tile.
# Long wires and rails reach beyond the tile, so the via layer with the most
# shapes inside 14 um is used.

import glob
import os
import sys

import klayout.db as db

DIE_X, DIE_Y = 293.76, 149.04
COLUMNS, ROWS = 30, 15
TILE_X, TILE_Y = DIE_X / COLUMNS, DIE_Y / ROWS
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def tile_of(gds_file):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    best = None
    for layer in VIA_LAYERS:
        index = layout.find_layer(layer, 0)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        count = region.count()
        if count < 10:
            continue
        box = region.bbox()
        width = box.width() * layout.dbu
        height = box.height() * layout.dbu
        if width < 14 and height < 14 and (best is None or count > best[0]):
            centre_x = (box.left + box.right) / 2 * layout.dbu
            centre_y = (box.bottom + box.top) / 2 * layout.dbu
            best = (count, int(centre_x // TILE_X), int(centre_y // TILE_Y))
    if best is None:
        raise SystemExit(f"FAIL drc_windows: no tile found for {gds_file}")
    return best[1], best[2]


output_file, run_folders = sys.argv[1], sys.argv[2:]
if not run_folders:
    raise SystemExit("FAIL drc_windows: no sign-off drc folder given")

judged = set()
lines = []
for folder in run_folders:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise SystemExit(f"FAIL drc_windows: no window GDS in {folder}/drc")
    tiles = {tile_of(name) for name in files}
    if len(tiles) != len(files):
        raise SystemExit(f"FAIL drc_windows: {len(files)} windows but {len(tiles)} tiles in {folder}")
    new = tiles - judged
    judged |= tiles
    lines.append(f"{os.path.basename(folder.rstrip('/')):24s} {len(tiles):4d} windows {len(new):4d} new {len(judged):4d} judged")

missing = [(column, row) for row in range(ROWS) for column in range(COLUMNS) if (column, row) not in judged]
lines.append(f"judged {len(judged)} of {COLUMNS * ROWS} windows")

# Map of the die, north up: # judged, . not yet
for row in reversed(range(ROWS)):
    lines.append("".join("#" if (column, row) in judged else "." for column in range(COLUMNS)))

with open(output_file, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print("\n".join(lines))
