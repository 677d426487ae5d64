import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay
import numpy

# usage: slice_pictures.py DEF OUT_DIR [channel=N] LEF...
# The pitch picture is centred on the channel above tile N, by default the
# middle channel of the column.
start_time = time.time()
def_file, out_dir = sys.argv[1], sys.argv[2]
channel_index = None
lef_files = []
for argument in sys.argv[3:]:
    if argument.startswith("channel="):
        channel_index = int(argument[8:])
    else:
        lef_files.append(argument)

# the trunk: the clk port's net and the buffered nets from the root to the
# tile pins and the end regions
ENTRY_PORT = "clk"
TRUNK_NET = re.compile(r"clock_(root|riser|middle|lower|upper|pair|south|north|u_tile)|clock_.*_delay")
PHYSICAL_CELL = re.compile(r"(FILLER|TAPCELL|DECAP)")
UPPER_GRID = ("M7", "M8", "M9")

# macros and routing layers
macro_sizes = {}
block_pins = {}
layer_widths = {}
for lef_file in lef_files:
    with open(lef_file) as lef:
        text = lef.read()
    for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        macro_sizes[name] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS BLOCK", body):
            block_pins[name] = {
                pin: [float(value) for value in rect.split()]
                for pin, rect in re.findall(r"PIN (\S+)\s.*?RECT\s+([-\d. ]+?)\s*;.*?END \1", body, re.S)
            }
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        if "TYPE ROUTING" in body and width:
            layer_widths[name] = float(width.group(1))

# DEF, in one pass
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+\w+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
PIN_SHAPE = re.compile(r"^-\s+(\S+)\s+\+\s+NET\s+(\S+).*?LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")

design = None
units = 1000
die = None
components = {}
ports = {}
ndr_widths = {}
nets = {}
power = {}
signal_wires = {}
trunk_wires = []
trunk_nets = set()


def wire_boxes(text, width):
    # one box for each segment, with the default half-width extension
    half = width // 2
    if "RECT" in text:
        head, tail = text.split("RECT", 1)
        x, y = [int(value) for value in POINT.search(head).groups()]
        left, bottom, right, top = [int(value) for value in re.findall(r"-?\d+", tail)[:4]]
        return [db.Box(x + left, y + bottom, x + right, y + top)]
    points = []
    for x, y in POINT.findall(text):
        x = points[-1][0] if x == "*" else int(x)
        y = points[-1][1] if y == "*" else int(y)
        points.append((x, y))
    boxes = []
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        boxes.append(db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    return boxes


section = None
statement = ""
net_name = None
net_rule = None
with open(def_file) as handle:
    for line in handle:
        stripped = line.strip()
        if not stripped:
            continue
        keyword = stripped.split(None, 1)[0]
        if keyword == "END":
            section = None
            continue
        if section is None:
            if keyword == "DESIGN":
                design = stripped.split()[1]
            elif keyword == "UNITS":
                units = int(stripped.split()[3])
            elif keyword == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES"):
                section = keyword
                statement = ""
            continue

        if section in ("COMPONENTS", "PINS"):
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            statement = statement.strip()
            if section == "COMPONENTS":
                match = PLACEMENT.match(statement)
                if match:
                    name, cell, x, y, orientation = match.groups()
                    components[name] = (cell, int(x), int(y), orientation)
            else:
                match = PIN_SHAPE.match(statement)
                if match:
                    ports[match.group(1)] = match.groups()[1:]
            statement = ""

        elif section == "NONDEFAULTRULES":
            if keyword == "-":
                net_rule = stripped.split()[1]
                ndr_widths[net_rule] = {}
            match = re.match(r"\+\s+LAYER\s+(\S+)\s+WIDTH\s+(\d+)", stripped)
            if match:
                ndr_widths[net_rule][match.group(1)] = int(match.group(2))

        elif section == "SPECIALNETS":
            if keyword == "-":
                net_name = stripped.split()[1]
            match = STRIPE.search(stripped)
            if match and match.group(1) in UPPER_GRID:
                layer, width, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                half = int(width) // 2
                box = db.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
                power.setdefault((net_name, layer), []).append(box)

        elif section == "NETS":
            if keyword == "-":
                net_name = stripped.split()[1]
                net_rule = None
                nets[net_name] = []
            head = stripped.split("+", 1)[0]
            if keyword in ("-", "("):
                nets[net_name] += CONNECTION.findall(head if keyword == "(" else head.split(None, 2)[-1])
            rule = re.search(r"NONDEFAULTRULE\s+(\S+)", stripped)
            if rule:
                net_rule = rule.group(1)
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", stripped)
            if match:
                layer = match.group(1)
                width = ndr_widths.get(net_rule, {}).get(layer) or round(layer_widths.get(layer, 0.02) * units)
                boxes = wire_boxes(match.group(2), width)
                if TRUNK_NET.match(net_name) or ("PIN", ENTRY_PORT) in nets[net_name]:
                    trunk_nets.add(net_name)
                    trunk_wires.extend(boxes)
                else:
                    signal_wires.setdefault(layer, []).extend(boxes)

print(f"read {def_file}: {len(components)} components, {len(nets)} nets, "
      f"{len(trunk_nets)} trunk nets, {time.time() - start_time:.1f} s")

missing = sorted({value[0] for value in components.values()} - set(macro_sizes))
if die is None or missing:
    sys.exit(f"no DIEAREA in {def_file}" if die is None else f"no LEF macro for {', '.join(missing[:5])}")

# cell outlines
ORIENTATIONS = {
    "N": db.Trans.R0, "W": db.Trans.R90, "S": db.Trans.R180, "E": db.Trans.R270,
    "FN": db.Trans.M90, "FW": db.Trans.M45, "FS": db.Trans.M0, "FE": db.Trans.M135,
}


def placement(name):
    # DEF places the lower left corner of the oriented outline
    cell, x, y, orientation = components[name]
    width, height = macro_sizes[cell]
    rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
    outline = rotation * db.Box(0, 0, round(width * units), round(height * units))
    return db.Trans(db.Vector(x - outline.left, y - outline.bottom)) * rotation


def outline(name):
    cell = components[name][0]
    width, height = macro_sizes[cell]
    return placement(name) * db.Box(0, 0, round(width * units), round(height * units))


tiles = sorted((name for name, value in components.items() if value[0] in block_pins),
               key=lambda name: components[name][2])
trunk_buffers = {name for name in components if re.match(r"clock_.*_buffer$", name)}
for net_name in trunk_nets:
    for owner, pin in nets[net_name]:
        if owner in components and pin == "Y":
            trunk_buffers.add(owner)
if not tiles or not trunk_nets or not trunk_buffers:
    sys.exit(f"{def_file}: {len(tiles)} tiles, {len(trunk_nets)} trunk nets, {len(trunk_buffers)} trunk buffers")
trunk_pins = []
for net_name in trunk_nets:
    for owner, pin in nets[net_name]:
        if owner in tiles and pin in block_pins[components[owner][0]]:
            left, bottom, right, top = block_pins[components[owner][0]][pin]
            box = db.Box(round(left * units), round(bottom * units), round(right * units), round(top * units))
            trunk_pins.append((owner, pin, placement(owner) * box))
        elif owner == "PIN" and pin in ports:
            net, layer, left, bottom, right, top, x, y, orientation = ports[pin]
            rotation = db.Trans(ORIENTATIONS[orientation], 0, 0)
            box = db.Trans(db.Vector(int(x), int(y))) * rotation * db.Box(int(left), int(bottom), int(right), int(top))
            trunk_pins.append(("port", pin, box))

# geometry of the slice
layout = db.Layout()
layout.dbu = 1.0 / units
slice_cell = layout.create_cell("slice")

SIGNAL_COLOURS = {
    "M1": 0xd4d4d4, "M2": 0xeedb98, "M3": 0xf2b6ac, "M4": 0xa6c6e6,
    "M5": 0xa9dbb4, "M6": 0xd2bce2, "M7": 0x98d4cf,
}
POWER_COLOURS = {"VDD": 0xe3342a, "VSS": 0x2451d6, "VDD_XB": 0x129a36}
POWER_OPACITY = {"M7": 0.28, "M8": 0.22, "M9": 0.35}
SOLID, HOLLOW = 0, 1
BASE_STYLES = {
    "TILE_FILL": (0xf0f0f0, 0xf0f0f0, SOLID, 0),
    "CELL": (0xe0d2bb, 0xe0d2bb, SOLID, 0),
}
for layer, colour in SIGNAL_COLOURS.items():
    BASE_STYLES[layer] = (colour, colour, SOLID, 0)
TOP_STYLES = {
    "TILE": (0x303030, 0x303030, HOLLOW, 3),
    "DIE": (0x000000, 0x000000, HOLLOW, 1),
    "TRUNK": (0xd000d0, 0xd000d0, SOLID, 3),
    "LEADER": (0x505050, 0x505050, SOLID, 1),
    "BUFFER": (0x7a007a, 0x000000, SOLID, 1),
    "PIN": (0x000000, 0x000000, SOLID, 1),
    "BACK": (0xffffff, 0xffffff, SOLID, 0),
    "SCALE": (0x000000, 0x000000, SOLID, 0),
    "TEXT": (0x000000, 0x000000, SOLID, 0),
}
power_layers = [f"{net}.{layer}" for layer in UPPER_GRID for net in POWER_COLOURS]
layer_names = list(BASE_STYLES) + power_layers + list(TOP_STYLES)
layers = {name: layout.layer(db.LayerInfo(number, 0, name)) for number, name in enumerate(layer_names, start=1)}

for name in tiles:
    slice_cell.shapes(layers["TILE_FILL"]).insert(outline(name))
    slice_cell.shapes(layers["TILE"]).insert(outline(name))
for name, (cell, x, y, orientation) in components.items():
    if name in trunk_buffers or cell in block_pins or PHYSICAL_CELL.match(cell):
        continue
    slice_cell.shapes(layers["CELL"]).insert(outline(name))
for layer, boxes in signal_wires.items():
    if layer in layers:
        shapes = slice_cell.shapes(layers[layer])
        for box in boxes:
            shapes.insert(box)
for (net, layer), boxes in power.items():
    if f"{net}.{layer}" in layers:
        for box in boxes:
            slice_cell.shapes(layers[f"{net}.{layer}"]).insert(box)
for box in trunk_wires:
    slice_cell.shapes(layers["TRUNK"]).insert(box)
slice_cell.shapes(layers["DIE"]).insert(die)


def short_name(name):
    return re.sub(r"^clock_|_buffer$", "", name)


# annotation of one picture, sized in pixels of that picture
CHARACTER_PX = 7.6
TEXT_PX = 14


class Picture:
    def __init__(self, name, trans, um_per_px):
        self.cell = layout.create_cell(name)
        self.cell.insert(db.DCellInstArray(slice_cell.cell_index(), trans))
        self.trans = trans
        self.px = um_per_px

    def box(self, layer, box):
        self.cell.shapes(layers[layer]).insert(box)

    def marker(self, layer, box, size_px):
        # at least size_px on each side, so that a buffer shows at any scale
        box = self.trans * box.to_dtype(layout.dbu)
        grow_x = max(0.0, size_px * self.px - box.width()) / 2
        grow_y = max(0.0, size_px * self.px - box.height()) / 2
        box = box.enlarged(grow_x, grow_y)
        self.box(layer, box)
        return box

    def line(self, *points):
        self.cell.shapes(layers["LEADER"]).insert(db.DPath(list(points), self.px))

    def extent(self, x, y, string, halign="left", valign="center"):
        width = (len(string) * CHARACTER_PX + 6) * self.px
        height = TEXT_PX * self.px
        left = {"left": x - 3 * self.px, "center": x - width / 2, "right": x - width + 3 * self.px}[halign]
        bottom = {"bottom": y - self.px, "center": y - height / 2, "top": y - height + self.px}[valign]
        return db.DBox(left, bottom, left + width, bottom + height)

    def text(self, x, y, string, halign="left", valign="center", back=True):
        label = db.DText(string, x, y)
        label.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[halign]
        label.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                        "top": db.VAlign.VAlignTop}[valign]
        self.cell.shapes(layers["TEXT"]).insert(label)
        box = self.extent(x, y, string, halign, valign)
        if back:
            self.box("BACK", box)
        return box

    def scale_bar(self, x, y, target_px=150):
        length = min((10 ** power * step for power in range(-1, 4) for step in (1, 2, 5)),
                     key=lambda value: abs(value / self.px - target_px))
        self.box("SCALE", db.DBox(x, y, x + length, y + 4 * self.px))
        for end in (x, x + length):
            self.box("SCALE", db.DBox(end - self.px, y, end + self.px, y + 10 * self.px))
        self.text(x + length / 2, y + 12 * self.px, f"{length:g} um", "center", "bottom", back=False)

    def legend(self, x, y, across):
        # one row when across, else one column
        swatch_width, swatch_height = 24 * self.px, 11 * self.px
        entries = [
            ("TILE", "tile (eland_tile)"), ("CELL", "standard cell"),
            ("TRUNK", "clock trunk"), ("BUFFER", "trunk buffer, clock_NAME_buffer"),
        ] + [(layer, layer) for layer in SIGNAL_COLOURS if layer in signal_wires] + [
            (net, f"{net} M7, M8, M9") for net in POWER_COLOURS
        ]
        for layer, string in entries:
            swatch = db.DBox(x, y - swatch_height / 2, x + swatch_width, y + swatch_height / 2)
            if layer == "TRUNK":
                self.box(layer, db.DBox(x, y - self.px, x + swatch_width, y + self.px))
            elif layer in POWER_COLOURS:
                self.box(f"{layer}.M9", swatch)
            else:
                self.box(layer, swatch)
                if layer == "TILE":
                    self.box("TILE_FILL", swatch)
            label = self.text(x + swatch_width + 6 * self.px, y, string, back=False)
            if across:
                x = label.right + 14 * self.px
            else:
                y -= 20 * self.px
        return x, y

    def callouts(self, items, baseline, rows, left, right):
        # labels in rows above a baseline, spread along x between the
        # limits, each with a leader to its marker
        items = sorted(items, key=lambda item: item[0].center().x)
        for row in range(rows):
            placed = []
            for box, string in items[row::rows]:
                width = (len(string) * CHARACTER_PX + 12) * self.px
                x = max(box.center().x, left + width / 2)
                if placed:
                    x = max(x, placed[-1][0] + (placed[-1][1] + width) / 2)
                placed.append([x, width, box, string])
            limit = right
            for label in reversed(placed):
                label[0] = min(label[0], limit - label[1] / 2)
                limit = label[0] - label[1] / 2
            y = baseline + (12 + 18 * row) * self.px
            for x, width, box, string in placed:
                self.line(db.DPoint(box.center().x, box.top), db.DPoint(box.center().x, baseline + 2 * self.px),
                          db.DPoint(x, y - 2 * self.px))
                self.text(x, y, string, "center", "bottom", back=False)

    def side_labels(self, items, window):
        # labels at the right of each marker, pushed up clear of the ones
        # placed before
        placed = []
        for box, string in sorted(items, key=lambda item: item[0].center().y):
            if not window.overlaps(box):
                continue
            x = box.right + 8 * self.px
            y = box.center().y
            for other in sorted(placed, key=lambda other: other.bottom):
                extent = self.extent(x, y, string)
                if extent.overlaps(other):
                    y += other.top - extent.bottom + self.px
            label = self.text(x, y, string)
            if abs(y - box.center().y) > self.px:
                self.line(db.DPoint(box.right, box.center().y), db.DPoint(label.left, y))
            placed.append(label)


view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.show_layout(layout, False)


def draw(window, width_px, height_px, styles):
    view.clear_layers()
    for name, (fill, frame, pattern, width) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.text_color = frame
        properties.dither_pattern = pattern
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    raw = view.get_pixels_with_options(width_px, height_px, 0, 3, 0, window).to_bytes()
    pixels = numpy.frombuffer(raw, dtype=numpy.uint8, offset=8).reshape(height_px, width_px, 4)
    return raw[:8], pixels[:, :, 2::-1].astype(numpy.float32)


def black(styles):
    return {name: (0, 0, pattern, width) for name, (fill, frame, pattern, width) in styles.items()}


def render(picture, window, width_px, file_name):
    # The view has no alpha, so the upper grid is blended here: the base
    # layers are drawn opaque, each grid layer is drawn alone in black to
    # give its coverage, and the top layers go over both with their own
    # coverage.
    view.select_cell(picture.cell.cell_index(), 0)
    view.max_hier()
    height_px = round(width_px * window.height() / window.width())
    header, image = draw(window, width_px, height_px, BASE_STYLES)
    for name in power_layers:
        net, layer = name.split(".")
        coverage = 1.0 - draw(window, width_px, height_px, {name: (0, 0, SOLID, 0)})[1][:, :, :1] / 255.0
        colour = numpy.array([(POWER_COLOURS[net] >> shift) & 255 for shift in (16, 8, 0)], dtype=numpy.float32)
        opacity = POWER_OPACITY[layer] * coverage
        image = image * (1.0 - opacity) + colour * opacity
    top = draw(window, width_px, height_px, TOP_STYLES)[1]
    coverage = 1.0 - draw(window, width_px, height_px, black(TOP_STYLES))[1][:, :, :1] / 255.0
    image = top + (1.0 - coverage) * (image - 255.0)
    pixels = numpy.full((height_px, width_px, 4), 255, dtype=numpy.uint8)
    pixels[:, :, 2::-1] = numpy.clip(numpy.rint(image), 0, 255).astype(numpy.uint8)
    path = os.path.join(out_dir, file_name)
    lay.PixelBuffer.from_bytes(header + pixels.tobytes()).write_png(path)
    print(f"{path}: {width_px} x {height_px}, {time.time() - start_time:.1f} s")


die_um = die.to_dtype(layout.dbu)
tile_boxes = {name: outline(name).to_dtype(layout.dbu) for name in tiles}
tile_height = tile_boxes[tiles[0]].height()
first_tile = tile_boxes[tiles[0]]


def buffer_markers(picture, size_px):
    return [(picture.marker("BUFFER", outline(name), size_px), short_name(name)) for name in trunk_buffers]


def pin_markers(picture, size_px):
    items = []
    for owner, pin, box in trunk_pins:
        string = f"{pin} port, clock entry" if owner == "port" else f"{owner} {pin}"
        items.append((picture.marker("PIN", box, size_px), string))
    return items


# whole column, lying down with the south end at the left and the west edge
# at the top
width_px = 2400
label_rows = 3
lying = db.DTrans(db.DTrans.R270)
column_um = lying * die_um
um_per_px = column_um.width() / (width_px - 40)
column = Picture("column", lying, um_per_px)
window = db.DBox(column_um.left - 20 * um_per_px, column_um.bottom - 100 * um_per_px,
                 column_um.right + 20 * um_per_px, column_um.top + (26 + 18 * label_rows) * um_per_px)
for name, box in tile_boxes.items():
    centre = lying * box.center()
    column.text(centre.x, centre.y, name, "center")
ports_marked = [item for item in pin_markers(column, 5) if item[1].endswith("clock entry")]
column.callouts(buffer_markers(column, 8) + [(box, "clk") for box, string in ports_marked], column_um.top, label_rows,
                column_um.left - 16 * um_per_px, column_um.right + 16 * um_per_px)
y = column_um.bottom - 12 * um_per_px
column.text(column_um.left, y, "south region", back=False)
column.text(column_um.right, y, "north region", "right", back=False)
column.text(column_um.center().x, y, "south end at the left, west edge at the top", "center", back=False)
column.legend(column_um.left, column_um.bottom - 40 * um_per_px, across=True)
column.scale_bar(column_um.right - 200 * um_per_px, column_um.bottom - 68 * um_per_px)
column.text(column_um.left, column_um.bottom - 78 * um_per_px,
            f"{design}, {os.path.basename(def_file)}, {die_um.width():g} x {die_um.height():g} um", back=False)
render(column, window, width_px, "slice_column.png")

# close-ups stand upright, north at the top, with the legend at the right
legend_px = 300


def close_up(name, bottom, top, width_px):
    um_per_px = die_um.width() / (width_px - legend_px - 40)
    picture = Picture(name, db.DTrans(), um_per_px)
    window = db.DBox(die_um.left - 20 * um_per_px, bottom, die_um.right + (legend_px + 20) * um_per_px, top)
    inside = db.DBox(die_um.left, bottom, die_um.right, top)
    for tile, box in tile_boxes.items():
        visible = box & inside
        if not visible.empty():
            picture.text(visible.center().x, visible.center().y, tile, "center")
    picture.side_labels(buffer_markers(picture, 12) + pin_markers(picture, 7), inside)
    legend_x = die_um.right + 30 * um_per_px
    y = picture.legend(legend_x, top - 30 * um_per_px, across=False)[1]
    picture.scale_bar(legend_x, y - 30 * um_per_px)
    picture.text(legend_x, y - 60 * um_per_px, "north at the top", back=False)
    return picture, window


def side_channels(picture, y):
    west = min(box.left for box in tile_boxes.values()) - die_um.left
    east = die_um.right - max(box.right for box in tile_boxes.values())
    label = picture.text(die_um.left + west + 80 * picture.px, y + 60 * picture.px, f"west side channel, {west:.2f} um")
    picture.line(db.DPoint(die_um.left + west / 2, y + 60 * picture.px), db.DPoint(label.left, y + 60 * picture.px))
    label = picture.text(die_um.right - east - 80 * picture.px, y - 60 * picture.px,
                         f"east side channel, {east:.2f} um", "right")
    picture.line(db.DPoint(label.right, y - 60 * picture.px), db.DPoint(die_um.right - east / 2, y - 60 * picture.px))


# south end: the south region, the clock entry, the root and the first
# buffers of the trunk, and the lower part of tile 0
bottom = die_um.bottom - 2.0
top = first_tile.bottom + 0.42 * tile_height
south, window = close_up("south", bottom, top, 1800)
south.text(die_um.center().x - 0.25 * die_um.width(), (die_um.bottom + first_tile.bottom) / 2 + 2.5, "south region", "center")
side_channels(south, first_tile.bottom + 0.25 * tile_height)
render(south, window, 1800, "slice_south.png")

# one tile pitch, centred on the channel between two tiles
if channel_index is None:
    channel_index = len(tiles) // 2 - 1
lower, upper = tile_boxes[tiles[channel_index]], tile_boxes[tiles[channel_index + 1]]
pitch = upper.bottom - lower.bottom
centre = (lower.top + upper.bottom) / 2
pitch_picture, window = close_up("pitch", centre - pitch / 2, centre + pitch / 2, 1800)
pitch_picture.text(die_um.center().x + 0.25 * die_um.width(), centre,
                   f"channel, {upper.bottom - lower.top:.2f} um", "center")
side_channels(pitch_picture, centre + 0.25 * pitch)
pitch_picture.text(die_um.right + 30 * pitch_picture.px, window.bottom + 20 * pitch_picture.px,
                   f"tile pitch {pitch:.3f} um", back=False)
render(pitch_picture, window, 1800, "slice_pitch.png")
