# Picture of a placed partition from the boxes of layout_boxes.tcl:
# klayout -b -rd boxes_file=X -rd png_file=Y -rd width=N -r layout_image.py
import pya

# Kinds in drawing order, the last on top: colour and dither pattern (0 solid, 5 hatched)
kinds = [
    ("outline", 0xffffff, 0),
    ("tap", 0xe0e0e0, 0),
    ("logic", 0xa0a0a0, 0),
    ("flop", 0xe09040, 0),
    ("clock", 0x20a040, 0),
    ("macro", 0x4060c0, 0),
    ("band", 0xc02020, 5),
    ("strap", 0x2040a0, 0),
    ("pin", 0x000000, 0),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("partition")
layers = {}
for index, (kind, color, pattern) in enumerate(kinds):
    layers[kind] = layout.layer(100 + index, 0)
outline = None
for line in open(boxes_file):
    kind, x1, y1, x2, y2 = line.split()
    box = pya.DBox(float(x1), float(y1), float(x2), float(y2))
    top.shapes(layers[kind]).insert(box)
    if kind == "outline":
        outline = box

view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("grid-visible", "false")
for kind, color, pattern in kinds:
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (100 + [k[0] for k in kinds].index(kind))
    node.fill_color = color
    node.frame_color = 0x000000 if kind == "outline" else color
    node.width = 0
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(outline.enlarged(0.5, 0.5))
image_width = int(width)
view.save_image(png_file, image_width, int(image_width * (outline.height() + 1) / (outline.width() + 1)))
