import os

import pya

# READ
# The DEF comes with the LEF files that ORFS names in the environment. The supply grid is left out,
# because its M8 and M9 straps would cover the cells.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.environ["TECH_LEF"], *os.environ["SC_LEF"].split(), *os.environ["ADDITIONAL_LEFS"].split()]
# The LEF macros name their GDS as FOREIGN cells, so their LEF geometry is asked for explicitly.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_special_routing = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# LAYERS
# Each master keeps only its outline, and macro outlines move to a layer of their own. In the top cell the
# die outline, the signal ports and the signal wires remain. The supply ports are the M8 and M9 straps.
outline = next(index for index in layout.layer_indexes() if layout.get_info(index).name == "OUTLINE")
macro = layout.layer(pya.LayerInfo("MACRO"))
die = layout.layer(pya.LayerInfo("DIE"))
ports = layout.layer(pya.LayerInfo("PORT"))
wires = layout.layer(pya.LayerInfo("WIRE"))
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        cell.move(outline, die)
        for index in layout.layer_indexes():
            name = layout.get_info(index).name
            if name in ("M8.PIN", "M9.PIN"):
                cell.clear(index)
            elif name.endswith(".PIN"):
                cell.move(index, ports)
            elif name in ("M2", "M3", "M4", "M5", "M6", "M7"):
                cell.move(index, wires)
        continue
    if cell.name.startswith("fakeram"):
        cell.move(outline, macro)
    for index in layout.layer_indexes():
        if index not in (outline, macro):
            cell.clear(index)

# VIEW
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier_levels = 2
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
view.clear_layers()

# Layer, fill colour, frame colour, frame width, dither pattern (0 solid, 1 hollow).
styles = [
    (wires, 0xc8d8e8, 0xc8d8e8, 0, 0),
    (outline, 0xb0b0b0, 0x909090, 0, 0),
    (macro, 0x4a78b0, 0x1c3c66, 1, 0),
    (die, 0xffffff, 0x000000, 1, 1),
    (ports, 0xd02020, 0xd02020, 3, 0),
]
for index, fill, frame, frame_width, dither in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1" if info.layer >= 0 else f"{info.name}@1"
    node.fill_color = fill
    node.frame_color = frame
    node.width = frame_width
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)

# IMAGE
# The picture is 800 pixels wide at the die's own aspect, with a margin of two pixels.
box = top.dbbox()
width = 800
height = round(width * box.height() / box.width())
margin = box.width() * 2 / width
view.save_image_with_options(image, width, height, 0, 3, 0, box.enlarged(margin, margin), False)
