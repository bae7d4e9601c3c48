# Draws the cell and macro outlines of a DEF into a PNG with KLayout.
# Variables (klayout -rd): tech (the platform's .lyt), lefs, source, out,
# width in pixels, and optionally marked, a file whose lines begin with the
# names of cells to draw in red.
import os

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.produce_special_routing = False
config.produce_routing = False
config.produce_pins = False
config.produce_labels = False
# cells as their LEF outlines, not as empty cells awaiting a GDS
config.macro_resolution_mode = 1
config.instance_property_name = "NAME"
options.lefdef_config = config

view = pya.LayoutView(True)
index = view.load_layout(source, options, False)
layout = view.cellview(index).layout()
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# cell outlines in grey, macros and blocks as green boxes on a layer of
# their own; fill and taps would cover the whole core
top = layout.top_cell()
physical = [instance for instance in top.each_inst()
            if instance.cell.name.startswith(("FILLER", "TAPCELL", "DECAP"))]
for instance in physical:
    instance.delete()
outline = layout.layer(235, 0)
macros = layout.layer(1000, 0)
red = layout.layer(1001, 0)
top.shapes(outline).clear()
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0:
        top.shapes(macros).insert(box)

# marked cells are grown by a micron so that single cells show
names = set()
if "marked" in globals() and marked:
    with open(marked) as listing:
        names = {line.split()[0] for line in listing if line.strip()}
grow = int(1.0 / layout.dbu)
for instance in top.each_inst():
    if instance.property("NAME") in names or instance.cell.name in names:
        top.shapes(red).insert(instance.bbox().enlarged(grow, grow))

view.clear_layers()
for layer, fill, frame in ((outline, 0x8a96a8, 0x8a96a8), (macros, 0xb8e08a, 0x2f5a1a), (red, 0xe02020, 0xa00000)):
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()

pixels = int(width)
box = top.dbbox()
height = max(1, round(pixels * box.height() / box.width()))
view.save_image_with_options(out, pixels, height, 1, 3, 0, box, False)
print(f"{out}: {pixels} x {height}")
