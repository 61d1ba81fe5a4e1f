# Renders a placed or routed DEF to PNG: die, standard cells, macros and signal pins
import os

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = os.environ["PICTURE_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE"
placed = pya.Layout()
placed.read(os.environ["PICTURE_DEF"], options)
top = placed.top_cell()

# A plain drawing with one layer for each kind of object
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("rfi_top")
die, cells, macros, pins = (picture.layer(number, 0) for number in range(4))
canvas.shapes(die).insert(top.bbox())

# Supply vias are instances too, and are left out, as are fill cells
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        canvas.shapes(macros).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        canvas.shapes(cells).insert(instance.bbox())

# Pins are drawn 8 um wide, or they would vanish at this scale
grow = int(4.0 / placed.dbu)
for index in placed.layer_indexes():
    if placed.get_info(index).name in ("Metal2.PIN", "Metal3.PIN"):
        for shape in top.shapes(index).each():
            canvas.shapes(pins).insert(shape.bbox().enlarged(grow, grow))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)
view.max_hier()
styles = {0: (0x000000, 1), 1: (0xa0a0a0, 0), 2: (0x2f5597, 0), 3: (0xd00000, 0)}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    colour, pattern = styles[node.source_layer]
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.set_layer_properties(layers, node)
    layers.next()

view.zoom_fit()
view.save_image(os.environ["PICTURE_PNG"], 1000, 780)
