# Bad top floorplan for the floorplan check
#
# Run as: openroad -python -exit tests/cases/floorplan_top_bad.py GOOD_DB BAD_DB

import os
import re
import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()
srams = {}
for inst in block.getInsts():
    match = re.search(r"g_bank\\?\[(\d)\\?\]\.g_sram\\?\[(\d)\\?\]", inst.getName())
    if inst.getMaster().getName() == "fakeram_256x64" and match:
        srams[(int(match.group(1)), int(match.group(2)))] = inst


# Read the corner before turning, since the box follows the instance
def move(inst, orient, dx, dy):
    x, y = inst.getBBox().xMin(), inst.getBBox().yMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setLocation(x + dx, y + dy)
    inst.setPlacementStatus("FIRM")


# Turn a west SRAM so that its pins face the partitions
west = srams[(0, 2)]
move(west, "R0", 0, 0)
print(f"floorplan_top_bad: {west.getName()} turned to R0", flush=True)

# Lift an outer SRAM one row off its stack
row = block.getRows()[0].getSite().getHeight()
outer = srams[(1, 3)]
move(outer, outer.getOrient(), 0, row)
print(f"floorplan_top_bad: {outer.getName()} lifted by {row / block.getDbUnitsPerMicron():.3f} um", flush=True)

os.makedirs(os.path.dirname(bad), exist_ok=True)
odb.write_db(db, bad)
