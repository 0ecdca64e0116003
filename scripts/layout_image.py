# Usage: klayout -zz -rd def_file=X.def -rd lefs="a.lef b.lef" -rd png=Y.png -rd image_width=1000 -rd image_height=600 -r scripts/layout_image.py
import re
import pya

TILE = 1.0  # um
COLOURS = [0x4e79a7, 0xf28e2b, 0x59a14f, 0xe15759, 0x76b7b2, 0xedc948,
           0xb07aa1, 0xff9da7, 0x9c755f, 0xbcbd22, 0x17becf, 0xd4a6c8]
LOGIC_COLOUR = 0xbab0ac
ARRAY_COLOUR = 0xffffff
BLOCK_COLOUR = 0x3a5a8a
PIN_COLOUR = 0xffff00

# MACRO SIZES
size_of = {}
for lef in lefs.split():
    with open(lef) as text:
        macro = None
        for line in text:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                size_of[macro] = (float(words[1]), float(words[3]))

# PLACEMENT
# Components and signal pins are read from the DEF text. Cells count for the
# top-level instance that holds them. Cells without a hierarchy (port and
# repair buffers, top registers) count as logic.
def unit_of(name):
    if "/" in name:
        return name.split("/")[0]
    return None

units_per_micron = 1000
die = None
cells = []
arrays = []
blocks = []
pins = []
section = None
with open(def_file) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_micron = int(words[3])
        elif words[0] == "DIEAREA":
            die = pya.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not match or words[2] not in size_of:
                continue
            size_x, size_y = size_of[words[2]]
            if match.group(3) in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            x, y = int(match.group(1)), int(match.group(2))
            box = pya.Box(x, y, x + round(size_x * units_per_micron), y + round(size_y * units_per_micron))
            if words[2].startswith("fake"):
                arrays.append((box, words[1]))
            elif words[2].startswith("svr_"):
                blocks.append((box, words[1]))
            elif not words[2].startswith(("TAPCELL", "FILLER", "DECAP")):
                cells.append((box, unit_of(words[1])))
        elif section == "PINS":
            if words[0] == "-":
                name = words[1]
                power = False
            if "POWER" in words or "GROUND" in words:
                power = True
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and not power:
                pins.append((name, int(match.group(1)), int(match.group(2))))

dbu = 1.0 / units_per_micron
tile = int(round(TILE * units_per_micron))
occupancy = {}
unit_cells = {}
for box, unit in cells:
    unit_cells[unit] = unit_cells.get(unit, 0) + 1
    centre = box.center()
    key = ((centre.x - die.left) // tile, (centre.y - die.bottom) // tile)
    areas = occupancy.setdefault(key, {})
    areas[unit] = areas.get(unit, 0) + box.area()

units = sorted((unit for unit in unit_cells if unit is not None), key=lambda unit: -unit_cells[unit])
colour_of = {unit: COLOURS[index % len(COLOURS)] for index, unit in enumerate(units)}
colour_of[None] = LOGIC_COLOUR

# PICTURE
picture = pya.Layout()
picture.dbu = dbu
sketch = picture.create_cell("placed")
layer_of = {}
def layer(colour):
    if colour not in layer_of:
        layer_of[colour] = picture.layer(len(layer_of) + 1, 0)
    return layer_of[colour]

outline_layer = layer(0x808080)
sketch.shapes(outline_layer).insert(die)
full = tile * tile
for (column, row), areas in occupancy.items():
    unit = max(areas, key=areas.get)
    # Sparse tiles are left dark, so the rows' fill level shows.
    if sum(areas.values()) < 0.15 * full:
        continue
    left = die.left + column * tile
    bottom = die.bottom + row * tile
    sketch.shapes(layer(colour_of[unit])).insert(pya.Box(left, bottom, left + tile, bottom + tile))

# Hardened partitions of a top level are drawn as filled blocks.
block_layer = layer(BLOCK_COLOUR)
for box, name in blocks:
    sketch.shapes(block_layer).insert(box)

array_layer = layer(ARRAY_COLOUR)
for box, name in arrays:
    sketch.shapes(array_layer).insert(box)

pin_layer = layer(PIN_COLOUR)
marker = int(0.6 * tile)
for name, x, y in pins:
    sketch.shapes(pin_layer).insert(pya.Box(x - marker, y - marker, x + marker, y + marker))

# LEGEND
# Colour keys stand to the right of the die, largest unit first. Sizes are
# set in pixels and turned into layout units by the picture scale.
image_width = int(image_width)
image_height = int(image_height)
legend_pixels = 280
scale = min((image_width - legend_pixels - 20) / die.width(), (image_height - 20) / die.height())
pixel = 1.0 / scale
text_layer = layer(0xe0e0e0)
key_size = int(12 * pixel)
step = int(22 * pixel)
legend_x = die.right + int(20 * pixel)
legend_y = die.top - key_size
def legend_entry(colour, label, box):
    global legend_y
    sketch.shapes(layer(colour)).insert(box)
    sketch.shapes(text_layer).insert(pya.Text(label, legend_x + key_size + int(8 * pixel), legend_y))
    legend_y -= step

for unit in units + [None]:
    label = unit if unit else "ports, repair, top"
    legend_entry(colour_of[unit], f"{label} ({unit_cells[unit]:,})",
                 pya.Box(legend_x, legend_y, legend_x + key_size, legend_y + key_size))
if blocks:
    legend_entry(BLOCK_COLOUR, f"partition ({len(blocks)})", pya.Box(legend_x, legend_y, legend_x + key_size, legend_y + key_size))
    for box, name in blocks:
        sketch.shapes(text_layer).insert(pya.Text(name, box.center().x - int(40 * pixel), box.center().y))
if arrays:
    legend_entry(ARRAY_COLOUR, f"array ({len(arrays)})", pya.Box(legend_x, legend_y, legend_x + key_size, legend_y + key_size))
legend_entry(PIN_COLOUR, f"signal pin ({len(pins)})",
             pya.Box(legend_x, legend_y + key_size // 3, legend_x + key_size, legend_y + 2 * key_size // 3))

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
colour_by_layer = {picture.get_info(index).layer: colour for colour, index in layer_of.items()}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = colour_by_layer[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    hollow = properties.source_layer in (picture.get_info(outline_layer).layer, picture.get_info(array_layer).layer)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = 2 if hollow else 0
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#e0e0e0")
view.max_hier()
left = (die.left - 10 * pixel) * dbu
bottom = (die.center().y - image_height * pixel / 2) * dbu
view.zoom_box(pya.DBox(left, bottom, left + image_width * pixel * dbu, bottom + image_height * pixel * dbu))
view.save_image(png, image_width, image_height)
