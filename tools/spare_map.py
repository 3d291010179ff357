# Spare cluster map, drawn

import sys

import klayout.db as db
import klayout.lay as lay

boxes, output = sys.argv[1], sys.argv[2]

# Draw the core, macros, logic cells and spares on layers of their own
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("map")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("core", "macro", "logic", "spare"), 1)}
counts = {"logic": 0, "spare": 0}
with open(boxes) as file:
    for line in file:
        kind, *values = line.split()
        if kind not in layers or len(values) != 4:
            sys.exit(f"spare map: unparsed line '{line.strip()}'")
        x0, y0, x1, y1 = (int(value) for value in values)
        top.shapes(layers[kind]).insert(db.Box(x0, y0, x1, y1))
        if kind in counts:
            counts[kind] += 1
if counts["spare"] == 0:
    sys.exit("spare map: no spare cells in the box list")

# Render macro outlines, gray logic and red spares on white
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for kind, color, fill in (("core", 0x000000, False), ("macro", 0x606060, False), ("logic", 0xb0b0b0, True),
                          ("spare", 0xd01010, True)):
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@1"
    props.source_layer_index = layers[kind]
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_fit()
box = top.bbox()
view.save_image(output, 640, max(120, round(640 * box.height() / box.width())))
print(f"spare map: {counts['spare']} spares and {counts['logic']} logic cells drawn in {output}")
