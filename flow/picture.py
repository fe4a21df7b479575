"""Draws the rectangles from flow/picture_shapes.tcl to a PNG with KLayout.

usage: $PYTHON_EXE flow/picture.py SHAPES.txt OUT.png
"""
import sys

import klayout.db as db
import klayout.lay as lay

shapes_file, png_file = sys.argv[1:3]

# one layer for each kind, drawn in this order
styles = {
    "die": (0x000000, 1),
    "core": (0x808080, 1),
    "tap": (0xb0b0b0, 0),
    "cell": (0x3060c0, 0),
    "checkpoints": (0x40a040, 0),
    "records": (0xd0a020, 0),
    "lookup": (0x9040c0, 0),
    "fill": (0x20a0a0, 0),
    "spare": (0x000000, 0),
    "macro": (0xc04020, 0),
    "pin": (0x109010, 0),
    "spare_used": (0xff00ff, 0),
}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("holme_ibp")
layers = {kind: layout.layer(index + 1, 0) for index, kind in enumerate(styles)}
with open(shapes_file) as shapes:
    for line in shapes:
        kind, *corners = line.split()
        if kind not in styles:
            continue
        box = db.DBox(*map(float, corners))
        # pins and spares are tiny at this scale, so they are drawn as marks
        # of at least 1 um
        if kind in ("pin", "spare"):
            box = box.enlarged(0.5, 0.5)
        elif kind == "spare_used":
            box = box.enlarged(1.5, 1.5)
        top.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()
for number, (kind, (colour, dither)) in enumerate(styles.items(), start=1):
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 800, 505)
