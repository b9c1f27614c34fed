# ============================================================================
# layout_picture.py : PNG of a placed level, coloured by unit
# ============================================================================
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd boxes=FILE -rd png=FILE
# The boxes come from scripts/unit_boxes.tcl.

import klayout.db as db
import klayout.lay as lay

# ---- Colours ----
fixed   = {"macro": 0x404040, "tap": 0xc0c0c0, "top": 0x2080ff, "pin": 0xff0000, "die": 0x000000}
palette = [0x2ca02c, 0x1f77b4, 0xff7f0e, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22]

# ---- Shapes ----
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("PICTURE")
layers = {}
scale = 1.0

for line in open(boxes):
    fields = line.split()
    group = fields[0]
    x0, y0, x1, y1 = (int(value) for value in fields[1:5])
    if group == "die":
        scale = 1000.0 / int(fields[5])
    if group not in layers:
        layers[group] = layout.layer(len(layers) + 1, 0, group)
    box = db.Box(int(x0 * scale), int(y0 * scale), int(x1 * scale), int(y1 * scale))
    shapes = cell.shapes(layers[group])
    if group == "die":
        corners = [db.Point(box.left, box.bottom), db.Point(box.right, box.bottom),
                   db.Point(box.right, box.top), db.Point(box.left, box.top),
                   db.Point(box.left, box.bottom)]
        shapes.insert(db.Path(corners, 200))
    elif group == "pin":
        shapes.insert(box.enlarged(300, 300))
    else:
        shapes.insert(box)

# ---- View ----
view = lay.LayoutView()
view.show_layout(layout, False)
free = 0
for group, index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source_layer_index = index
    node.source = f"{index + 1}/0"
    colour = fixed.get(group)
    if colour is None:
        colour = palette[free % len(palette)]
        free += 1
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.name = group
    view.insert_layer(view.end_layers(), node)
    print(f"{group:12s} #{colour:06x}")

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1000)
