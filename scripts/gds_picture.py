"""Layout picture of a routed GDS"""

import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"gds_picture: FAIL {message}")
    sys.exit(1)


def kit_layers(properties_file):
    """Map layer names of the kit's layer properties ("M4 drawing") to (layer, datatype)."""
    layers = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        numbers = re.match(r"(\d+)/(\d+)", source)
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", name)
        if numbers and label:
            layers[label.group(1).strip()] = (int(numbers.group(1)), int(numbers.group(2)))
    return layers


def lef_size(lef_file, macro):
    """SIZE of one MACRO in a LEF file, in microns."""
    inside = False
    with open(lef_file) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
            elif inside and words[:2] == ["END", macro]:
                break
    return None


def instance_name(instance):
    for value in (instance.properties() or {}).values():
        if isinstance(value, str):
            return value
    return ""


def label(texts, plates, box, text, size):
    """Write a label on a white plate, along the long side of its box."""
    vertical = box.height() > 1.5 * box.width()
    size = min(size, 0.9 * max(box.width(), box.height()) / (0.8 * len(text)))
    text_shape = db.DText(text, db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, box.center() - db.DPoint(0, 0)))
    text_shape.size = size
    text_shape.halign = db.HAlign.HAlignCenter
    text_shape.valign = db.VAlign.VAlignCenter
    texts.insert(text_shape)
    half_long = 0.45 * size * len(text) + 0.2 * size
    half_short = 0.85 * size
    half = db.DVector(half_short, half_long) if vertical else db.DVector(half_long, half_short)
    plates.insert(db.DBox(box.center() - half, box.center() + half))


if len(sys.argv) != 5:
    fail("usage: gds_picture.py GDS TOPCELL OUT.png WIDTH_PX")
gds_file, top_name, png_file, width_text = sys.argv[1:]
if not width_text.isdigit() or int(width_text) < 16:
    fail(f"width {width_text} is not a pixel count of at least 16")
width = int(width_text)
start = time.monotonic()
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
properties_file = os.path.join(kit, "KLayout", "asap7.lyp")
for path in (gds_file, properties_file):
    if not os.path.isfile(path):
        fail(f"missing file {path}")

# Layer numbers
numbers = kit_layers(properties_file)
metals = [f"M{level}" for level in range(1, 10)]
for name in [f"{metal} drawing" for metal in metals] + ["BOUNDARY drawing", "Die Area"]:
    if name not in numbers:
        fail(f"layer {name} not in {properties_file}")
print(f"gds_picture: layer numbers from {properties_file}")

# Read
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    names = ", ".join(cell.name for cell in layout.top_cells()[:10])
    fail(f"no cell {top_name} in {gds_file} (top cells: {names})")
if top.bbox().empty():
    fail(f"cell {top_name} is empty")
print(f"gds_picture: read {gds_file} in {time.monotonic() - start:.1f} s, "
      f"{layout.cells()} cells, top {top.dbbox().width():.1f} x {top.dbbox().height():.1f} um")

# Find macros and partitions
# The kit has no layout for the SRAMs, so their cells arrive empty and get their
# size from the kit's LEF of the same name.
outlines = {}
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty():
        lef_file = os.path.join(kit, "lef", f"{cell.name}.lef")
        size = lef_size(lef_file, cell.name) if os.path.isfile(lef_file) else None
        if size is None:
            print(f"gds_picture: empty cell {cell.name} has no LEF size, drawn as a point")
            size = (0.0, 0.0)
        outlines[cell.cell_index()] = db.DBox(0, 0, size[0], size[1])
    elif cell.child_cells() > 0 and cell.dbbox().area() >= 100.0:
        outlines[cell.cell_index()] = cell.dbbox()

# Collect outlines and labels
# These go on layers of their own in the top cell, above any layer number that the kit uses.
extra = {"outlines": (1000, 0), "labels": (1001, 0), "plates": (1002, 0), "macros": (1003, 0)}
shapes = top.shapes(layout.layer(*extra["outlines"]))
texts = top.shapes(layout.layer(*extra["labels"]))
plates = top.shapes(layout.layer(*extra["plates"]))
macros = top.shapes(layout.layer(*extra["macros"]))
partition_size = 0.018 * top.dbbox().width()
sram_size = 0.011 * top.dbbox().width()
counts = {"partitions": 0, "macros": 0}
iterator = db.RecursiveInstanceIterator(layout, top)
iterator.targets = list(outlines)
iterator.all_targets = False
while not iterator.at_end():
    box = outlines[iterator.inst_cell().cell_index()].transformed(iterator.dtrans() * iterator.inst_dtrans())
    shapes.insert(box)
    if iterator.inst_cell().is_empty():
        counts["macros"] += 1
        macros.insert(box)
        size = re.search(r"\d+x\d+", iterator.inst_cell().name)
        text = size.group(0) if size else iterator.inst_cell().name
        label(texts, plates, box, text, sram_size)
    else:
        counts["partitions"] += 1
        text = instance_name(iterator.current_inst_element().inst()) or iterator.inst_cell().name
        label(texts, plates, box, text, partition_size)
    iterator.next()
print(f"gds_picture: {counts['partitions']} hierarchical instances and {counts['macros']} SRAMs outlined")

# Set up the view
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.set_config("drawing-workers", "2")
view.set_config("ghost-cells-visible", "false")
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()

# Stack layers, last entry drawn on top
style = [
    ("cells", numbers["BOUNDARY drawing"], "#f0ead8", "#f0ead8", 0, 0, False),
    ("macros", extra["macros"], "#e8d4a0", "#e8d4a0", 0, 0, False),
    ("M1", numbers["M1 drawing"], "#d0d0d8", "#d0d0d8", 0, 0, False),
    ("M2", numbers["M2 drawing"], "#c8c8d0", "#c8c8d0", 0, 0, False),
    ("M3", numbers["M3 drawing"], "#b8b8c8", "#b8b8c8", 0, 0, False),
    ("M4", numbers["M4 drawing"], "#2080e0", "#2080e0", 0, 1, False),
    ("M5", numbers["M5 drawing"], "#20a020", "#20a020", 0, 1, False),
    ("M6", numbers["M6 drawing"], "#e08000", "#e08000", 0, 1, False),
    ("M7", numbers["M7 drawing"], "#c000c0", "#c000c0", 0, 1, False),
    ("M8", numbers["M8 drawing"], "#303030", "#303030", 2, 1, True),
    ("M9", numbers["M9 drawing"], "#c02020", "#c02020", 2, 1, True),
    ("outlines", extra["outlines"], "#000000", "#000000", 1, 2, False),
    ("plates", extra["plates"], "#ffffff", "#ffffff", 0, 0, False),
    ("labels", extra["labels"], "#000000", "#000000", 1, 0, False),
]
die_layer = numbers["Die Area"][0]
for info in layout.layer_infos():
    if info.layer == die_layer:
        style.insert(-2, (f"die {info.datatype}", (info.layer, info.datatype), "#000000", "#000000", 1, 1, False))
for name, source, fill, frame, dither, line_width, transparent in style:
    entry = lay.LayerPropertiesNode()
    entry.name = name
    entry.source = f"{source[0]}/{source[1]}@1"
    entry.fill_color = int(fill[1:], 16)
    entry.frame_color = int(frame[1:], 16)
    entry.dither_pattern = dither
    entry.width = line_width
    entry.transparent = transparent
    view.insert_layer(view.end_layers(), entry)

# Render with a margin of 1%
area = top.dbbox().enlarged(top.dbbox().width() * 0.01, top.dbbox().height() * 0.01)
height = max(1, int(round(width * area.height() / area.width())))
pixels = view.get_pixels_with_options(width, height, 0, 1, 0.0, area)
print(f"gds_picture: drawn {width} x {height} px in {time.monotonic() - start:.1f} s")

# Count drawn pixels on a grid of every fourth one
background = pixels.pixel(0, 0)
drawn = 0
for y in range(0, height, 4):
    for x in range(0, width, 4):
        if pixels.pixel(x, y) != background:
            drawn += 1
if drawn == 0:
    fail("picture is empty")
os.makedirs(os.path.dirname(os.path.abspath(png_file)), exist_ok=True)
pixels.write_png(png_file)
samples = ((width + 3) // 4) * ((height + 3) // 4)
print(f"gds_picture: wrote {png_file}, {drawn} of {samples} sampled pixels drawn, {time.monotonic() - start:.1f} s in all")
