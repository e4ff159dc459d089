"""List the placed instances of a level as boxes in um, partitions drawn with their own placement.

Run under `openroad -python`: layout_boxes.py TOP.odb OUT.txt [PARTITION.odb]
"""

import sys

import odb

top_file, out_file = sys.argv[1], sys.argv[2]
partition_file = sys.argv[3] if len(sys.argv) > 3 else None


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def kind_of(instance):
    master = instance.getMaster()
    name = master.getName()
    if name.startswith("fakeram"):
        return "sram"
    if master.isBlock():
        return "partition"
    if "TAP" in name or "FILL" in name or "DECAP" in name:
        return "tap"
    return "cell"


def boxes_of(block):
    unit = block.getDbUnitsPerMicron()
    for instance in block.getInsts():
        box = instance.getBBox()
        yield instance, kind_of(instance), [box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit]


# read the top and, where given, the partition's placement
top = load(top_file)
partition = load(partition_file) if partition_file else None
partition_boxes = []
if partition:
    die = partition.getDieArea()
    unit = partition.getDbUnitsPerMicron()
    width = die.dx() / unit
    height = die.dy() / unit
    partition_boxes = [(kind, box) for _, kind, box in boxes_of(partition)]
    print(f"layout_boxes: partition {width} x {height} um, {len(partition_boxes)} instances")

# place the partition's boxes into each partition instance, mirrored where it is
lines = []
die = top.getDieArea()
unit = top.getDbUnitsPerMicron()
lines.append(f"die 0 0 {die.dx() / unit} {die.dy() / unit}")
for instance, kind, box in boxes_of(top):
    lines.append(f"{kind} {box[0]} {box[1]} {box[2]} {box[3]}")
    if kind != "partition" or not partition:
        continue
    mirrored = instance.getOrient() == "MX"
    for inner_kind, inner in partition_boxes:
        y0, y1 = inner[1], inner[3]
        if mirrored:
            y0, y1 = height - inner[3], height - inner[1]
        lines.append(f"{inner_kind} {box[0] + inner[0]} {box[1] + y0} {box[0] + inner[2]} {box[1] + y1}")

with open(out_file, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"layout_boxes: wrote {len(lines)} boxes to {out_file}")
