# Bad lane floorplan for the floorplan check
#
# Run as: openroad -python -exit tests/cases/floorplan_bad.py GOOD_DB BAD_DB
# Turns the ring SRAM to R0 and moves phy_valid to the spine edge.

import os
import sys

import odb

good, bad = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, good)
block = db.getChip().getBlock()

rings = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]
box = rings[0].getBBox()
rings[0].setPlacementStatus("PLACED")
rings[0].setOrient("R0")
rings[0].setLocation(box.xMin(), box.yMin())
rings[0].setPlacementStatus("FIRM")
print(f"floorplan_bad: {rings[0].getName()} turned to R0", flush=True)

die = block.getDieArea()
pin = block.findBTerm("phy_valid").getBPins()[0]
shape = pin.getBoxes()[0]
height = shape.yMax() - shape.yMin()
layer = shape.getTechLayer()
x0, x1 = shape.xMin(), shape.xMax()
odb.dbBox.destroy(shape)
odb.dbBox.create(pin, layer, x0, die.yMax() - height, x1, die.yMax())
print("floorplan_bad: phy_valid moved to the north edge", flush=True)

os.makedirs(os.path.dirname(bad), exist_ok=True)
odb.write_db(db, bad)
