# Usage: klayout -zz -rd def_file=X.def -rd lefs="a.lef b.lef" -rd png=Y.png -r scripts/layout_image.py
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
placed = pya.Layout()
placed.read(def_file, options)
top = placed.top_cell()

# PLAIN PICTURE
# Cells, arrays and the outline as filled boxes, without wires or labels
picture = pya.Layout()
picture.dbu = placed.dbu
sketch = picture.create_cell(top.name)
outline = picture.layer(1, 0)
cells = picture.layer(3, 0)
arrays = picture.layer(2, 0)
sketch.shapes(outline).insert(top.bbox())
for instance in top.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("fake"):
        sketch.shapes(arrays).insert(box)
    elif not instance.cell.name.startswith("TAPCELL"):
        sketch.shapes(cells).insert(box)

view = pya.LayoutView()
view.show_layout(picture, False)
view.add_missing_layers()
colours = {1: 0xffffff, 2: 0xf08030, 3: 0x3070d0}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    colour = colours[properties.source_layer]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 1 if properties.source_layer == 1 else 0
    properties.width = 0 if properties.source_layer == 3 else 2
    view.set_layer_properties(layers, properties)
    layers.next()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
