# ============================================================================
# layout_picture.py : PNG picture of a placed or routed DEF
# ============================================================================
#
# Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE
#        [-rd extra_lefs=A.lef,B.lef,...] [-rd width=PIXELS]

import glob
import os

import klayout.db as db
import klayout.lay as lay

# ---- Inputs ----
def_file = globals().get("def")
png_file = globals().get("png")
width    = int(globals().get("width", "900"))
extra    = globals().get("extra_lefs", "")

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
lefs += [name for name in extra.split(",") if name]

# ---- Read ----
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cell outlines only: the power grid and the pins of every layer would hide
# the placement.
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    node.visible = node.source_layer == 235
    node.fill_color = 0x4060c0
    node.frame_color = 0x203070
    view.set_layer_properties(layers, node)
    layers.next()

# ---- Picture ----
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(png_file, width, height)
print(f"wrote {png_file} ({width} x {height})")
