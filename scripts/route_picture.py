# ============================================================================
# route_picture.py : PNG of a routed level's wiring from its GDS
# ============================================================================
#
# Usage: klayout -zz -r scripts/route_picture.py -rd gds=FILE -rd lyp=FILE -rd png=FILE
#        -rd width=PIXELS -rd height=PIXELS
# The layer properties are the platform's. Only the routing layers M2 to M7
# are shown, each in its own colour and hatched so that the layers below
# show through.

import re

import klayout.lay as lay

# ---- View ----
view = lay.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(lyp)
view.max_hier()

# ---- Layers ----
colours = {"M2": 0x1f77b4, "M3": 0x2ca02c, "M4": 0xff7f0e, "M5": 0xd62728, "M6": 0x9467bd, "M7": 0x8c564b}
shown = re.compile(r"^\s*\d+\s*/\s*0\s+(M[2-7]) drawing")
node = view.begin_layers()
while not node.at_end():
    properties = node.current()
    match = shown.match(properties.name)
    properties.visible = bool(match)
    if match:
        properties.fill_color = colours[match.group(1)]
        properties.frame_color = colours[match.group(1)]
        properties.dither_pattern = 5
    view.set_layer_properties(node, properties)
    node.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(png, int(width), int(height))
