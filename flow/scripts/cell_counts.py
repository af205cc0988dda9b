# ------------------------------------------------------------------------------
# cell_counts.py   Cell counts and utilization, spares apart
# ------------------------------------------------------------------------------

import sys
from collections import Counter

import odb

database_file = sys.argv[1]
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("FILLER") or name.startswith("DECAP"):
        return "fill"
    if name.startswith("TAPCELL"):
        return "tap"
    if inst.getName().startswith("spare_"):
        return "spare"
    return "logic"


# Counts and areas
counts = Counter()
areas = Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    kind = kind_of(inst)
    counts[kind] += 1
    areas[kind] += master.getWidth() * master.getHeight() / units / units

core = block.getCoreArea()
core_area = core.dx() * core.dy() / units / units
used_with = areas["logic"] + areas["spare"] + areas["tap"] + areas["macro"]
used_without = used_with - areas["spare"]

# Report
print(f"cell_counts: {database_file}")
for kind in ("logic", "spare", "tap", "fill", "macro"):
    print(f"  {kind:6s} {counts[kind]:7d} cells {areas[kind]:10.1f} um2")
print(f"  placed without fill and taps: {counts['logic'] + counts['spare']} with spares, "
      f"{counts['logic']} without")
print(f"  utilization over the core ({core_area:.1f} um2): {100 * used_with / core_area:.2f}% with spares, "
      f"{100 * used_without / core_area:.2f}% without")
if not counts["logic"] or not counts["macro"]:
    sys.exit("FAIL cell_counts: no logic cells or no macros read")
