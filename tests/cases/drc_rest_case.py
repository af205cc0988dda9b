# ------------------------------------------------------------------------------
# drc_rest_case.py   Die with one M2 width error for drc_rest
# ------------------------------------------------------------------------------

# Usage: $PYTHON_EXE drc_rest_case.py FOLDER
#
# Writes FOLDER/case.gds and a sign-off drc folder FOLDER/run that judged
# tile (1, 0) and passed with M1.S.2 as its only rule. Tile (0, 0) holds two
# short M1 pieces 22 nm apart (M1.S.2, stock) and an M2 wire 12 nm wide
# (M2.W.1, a finding). A second narrow M2 wire lies in tile (1, 0), inside
# the halo of tile (0, 0), and must not be counted. The expected result is
# drc_rest_case.expected.

import json
import os
import sys

import klayout.db as db

DIE = db.DBox(0, 0, 293.76, 149.04)
BOUNDARY = (100, 0)
M1 = (19, 0)
M2 = (20, 0)
V1 = (21, 0)


def new_layout():
    layout = db.Layout()
    layout.dbu = 0.001
    return layout, layout.create_cell("jonquil_ccu")


def add(layout, cell, layer, box):
    cell.shapes(layout.layer(*layer)).insert(box)


folder = sys.argv[1]
os.makedirs(os.path.join(folder, "run", "drc"), exist_ok=True)

# Die under test
layout, top = new_layout()
add(layout, top, BOUNDARY, DIE)
add(layout, top, M1, db.DBox(2.000, 2.000, 2.030, 2.018))
add(layout, top, M1, db.DBox(2.000, 2.040, 2.030, 2.058))
add(layout, top, M2, db.DBox(5.000, 5.000, 6.000, 5.012))
add(layout, top, M2, db.DBox(10.500, 5.000, 11.000, 5.012))
layout.write(os.path.join(folder, "case.gds"))

# Sign-off drc folder, with the window of tile (1, 0)
window, window_top = new_layout()
for index in range(12):
    x = 14.000 + 0.100 * index
    add(window, window_top, V1, db.DBox(x, 5.000, x + 0.018, 5.018))
window.write(os.path.join(folder, "run", "drc", "window0.gds"))

with open(os.path.join(folder, "run", "drc", "violations.txt"), "w") as stream:
    stream.write("M1.S.2 12.000 2.018 13.000 2.038\n")
with open(os.path.join(folder, "run", "report.json"), "w") as stream:
    json.dump({"checks": {"drc": {"status": "pass"}}}, stream)
