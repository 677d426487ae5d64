import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1:3]
lef_dir = os.path.join(os.environ["PLATFORM_DIR"], "lef")

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef_dir, f"asap7sc7p5t_28_{vt[0] if vt != 'SLVT' else 'SL'}_1x_220121a.lef")
    for vt in os.environ["TILE_VT"].split()
]
config.produce_regions = True
config.produce_cell_outlines = False
config.produce_via_geometry = False
config.produce_routing = True
config.produce_special_routing = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# signal routing by layer, the supply straps and the fence
shown = {
    "M2": "#d4ac0d",
    "M3": "#c0392b",
    "M4": "#2e86c1",
    "M5": "#27ae60",
    "M6": "#8e44ad",
    "REGIONS": "#000000",
}
layout = view.active_cellview().layout()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    name = layout.get_info(node.layer_index()).name or ""
    node.visible = name in shown
    if name in shown:
        node.fill_color = int(shown[name][1:], 16)
        node.frame_color = int(shown[name][1:], 16)
        node.dither_pattern = 1 if name == "REGIONS" else 0
        node.width = 2 if name == "REGIONS" else 0
    view.set_layer_properties(properties, node)
    properties.next()

view.zoom_fit()
view.save_image(png_file, 1000, 1000)
