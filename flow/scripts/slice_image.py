import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: slice_image.py DEF PNG WIDTH_PX [window=X0,Y0,X1,Y1] [routes=M7,...] LEF...
# The slice is drawn lying down, south at the left, because it is more than
# seven times as tall as it is wide.
def_file, png_file, width_px = sys.argv[1], sys.argv[2], int(sys.argv[3])
window = None
routes = []
lef_files = []
for argument in sys.argv[4:]:
    if argument.startswith("window="):
        window = db.DBox(*[float(value) for value in argument[7:].split(",")])
    elif argument.startswith("routes="):
        routes = argument[7:].split(",")
    else:
        lef_files.append(argument)

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_obstructions = False
config.produce_blockages = False
config.produce_labels = False
config.produce_routing = bool(routes)
config.produce_special_routing = False
config.produce_via_geometry = False
options.lefdef_config = config

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
die = top.dbbox()

# macro sizes from the LEF files, for blocks that the reader leaves empty
sizes = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        for name, width, height in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", lef.read(), re.S):
            sizes[name] = db.DBox(0, 0, float(width), float(height))


def outline(instance):
    box = instance.bbox()
    if box.empty() and instance.cell.name in sizes:
        box = instance.dcplx_trans * sizes[instance.cell.name]
        box = box.to_itype(layout.dbu)
    return box


# the picture holds outlines only: tiles, standard cells, the die and its
# pins, in a layout of its own
drawing = db.Layout()
drawing.dbu = layout.dbu
picture = drawing.create_cell("picture")
lying = db.Trans(db.Trans.R270)
layers = {name: drawing.layer(db.LayerInfo(number, 0, name)) for number, name in
          enumerate(["DIE", "TILE", "CELL", "M4.PIN", "M5.PIN"] + routes, start=1)}
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("eland_tile"):
        picture.shapes(layers["TILE"]).insert(outline(instance).transformed(lying))
    elif "_ASAP7_" in name:
        picture.shapes(layers["CELL"]).insert(outline(instance).transformed(lying))
picture.shapes(layers["DIE"]).insert(top.bbox().transformed(lying))
for layer_index in layout.layer_indexes():
    name = layout.get_info(layer_index).name
    if name in layers:
        for shape in top.shapes(layer_index).each():
            picture.shapes(layers[name]).insert(shape.bbox().transformed(lying))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.show_layout(drawing, False)
view.max_hier()

colours = {
    "DIE": ("#000000", 1),
    "TILE": ("#a0a0a0", 0),
    "CELL": ("#2050c0", 0),
    "M4.PIN": ("#20a020", 0),
    "M5.PIN": ("#e08020", 0),
}
# signal routes on the named layers, the clock trunk among them
for name in routes:
    colours[name] = ("#d02020", 0)
view.clear_layers()
for name, layer_index in layers.items():
    info = drawing.get_info(layer_index)
    colour, pattern = colours[name]
    props = lay.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = int(colour[1:], 16)
    props.frame_color = 0x000000 if name == "TILE" else int(colour[1:], 16)
    props.dither_pattern = pattern
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# a window is given in the slice's own coordinates
if window:
    box = window.transformed(db.DCplxTrans(1.0, 270, False, 0, 0))
else:
    box = picture.dbbox()
view.zoom_box(box)
height_px = max(32, int(width_px * box.height() / box.width()))
view.save_image(png_file, width_px, height_px)
print(f"{png_file}: {width_px} x {height_px}")
