"""Draw the boxes that layout_boxes.py lists as a PNG."""

import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

# one layer for each kind of box, drawn in this order
styles = {
    "die": (0, 0x000000, 1),
    "partition": (1, 0x808080, 1),
    "cell": (2, 0x3060c0, 0),
    "tap": (3, 0xa0a0a0, 0),
    "sram": (4, 0xd08020, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in styles.items()}

# read the boxes
count = 0
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *numbers = line.split()
        x0, y0, x1, y1 = (float(value) for value in numbers)
        top.shapes(layers[kind]).insert(db.DBox(x0, y0, x1, y1))
        count += 1
print(f"layout_picture: {count} boxes from {boxes_file}")

view = lay.LayoutView()
view.show_layout(layout, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    for kind, (number, colour, dither) in styles.items():
        if properties.source_layer == number:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = dither
    view.set_layer_properties(layer, properties)
    layer.next()

box = top.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"layout_picture: wrote {png_file}, {width} x {height} pixels")
