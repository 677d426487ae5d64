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
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_via_geometry = False
config.produce_routing = True
config.macro_resolution_mode = 1
options.lefdef_config = config

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# cell outlines, the fence, the supply straps and the pins
shown = {
    "OUTLINE": ("#7f8c8d", 1),
    "REGIONS": ("#c0392b", 5),
    "M5": ("#2e86c1", 0),
    "M6": ("#16a085", 0),
    "M4.PIN": ("#6c3483", 0),
    "M5.PIN": ("#6c3483", 0),
}
layout = view.active_cellview().layout()
properties = view.begin_layers()
while not properties.at_end():
    node = properties.current()
    name = layout.get_info(node.layer_index()).name or ""
    node.visible = name in shown
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
    view.set_layer_properties(properties, node)
    properties.next()

view.zoom_fit()
view.save_image(png_file, 900, 900)
