import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed DEF as a PNG at the die's aspect.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("lef_files", nargs="+")
parser.add_argument("--long-side", type=int, default=900, help="pixels along the die's longer side")
arguments = parser.parse_args()

# instances only: wires, grid and fill would hide the cells at this scale
options = db.LoadLayoutOptions()

# The reader warns once for every skipped routing layer. A master that no LEF defines is caught below
options.warn_level = 0
config = options.lefdef_config
config.lef_files = [os.path.abspath(name) for name in arguments.lef_files]
config.macro_resolution_mode = 1
config.produce_routing = False
config.produce_special_routing = False
config.produce_via_geometry = False
config.produce_fills = False
config.instance_property_name = 1
design = db.Layout()
design.read(arguments.def_file, options)
design_top = design.top_cell()
outline_layer = design.find_layer(db.LayerInfo("OUTLINE"))
die = db.Region(design_top.shapes(outline_layer)).bbox() if outline_layer is not None else db.Box()
if die.empty():
    die = design_top.bbox()

# sort the instances by master
standard_cell = re.compile(r"_ASAP7_75t_[A-Z]+$")
not_drawn = re.compile(r"^(FILLER|TAPCELL|DECAP)")
pin_layers = [index for index in design.layer_indexes() if design.get_info(index).name.endswith(".PIN")]
cells = db.Region()
macros = db.Region()
pins = db.Region()
blocks = []
unresolved = set()
for instance in design_top.each_inst():
    master = instance.cell
    if master.name.startswith("VIA_") or not_drawn.match(master.name):
        continue
    footprint = master.bbox(outline_layer) if outline_layer is not None else master.bbox()
    if footprint.empty():
        footprint = master.bbox()
    if footprint.empty():
        unresolved.add(master.name)
        continue
    box = footprint.transformed(instance.trans)
    if standard_cell.search(master.name):
        cells.insert(box)
    elif master.name.startswith("fake"):
        macros.insert(box)
    else:
        blocks.append((box, instance.property(1) or master.name))
        for layer in pin_layers:
            pins.insert(db.Region(master.begin_shapes_rec(layer)).transformed(instance.trans))

# a master missing from the LEFs would leave a hole in the picture without a word
if unresolved:
    sys.exit(f"layout_image: no LEF macro for {', '.join(sorted(unresolved))}")

for layer in pin_layers:
    pins.insert(design_top.shapes(layer))

# The grid's pins run across the block, so only the short signal pins are drawn. They are grown by
# 0.8 um to show at a scale of about half a micron a pixel
pins = pins.with_bbox_max(0, int(1.0 / design.dbu), False).sized(int(0.8 / design.dbu))
cells.merge()

# drawing with one layer a kind of object
image = db.Layout()
image.dbu = design.dbu
image_top = image.create_cell(design_top.name)
die_layer = image.layer(1, 0)
cell_layer = image.layer(2, 0)
macro_layer = image.layer(3, 0)
block_layer = image.layer(4, 0)
pin_layer = image.layer(5, 0)
label_layer = image.layer(6, 0)
image_top.shapes(die_layer).insert(die)
image_top.shapes(cell_layer).insert(cells)
image_top.shapes(macro_layer).insert(macros)
image_top.shapes(pin_layer).insert(pins)

# instance names at a tenth of the block's width
for box, name in blocks:
    image_top.shapes(block_layer).insert(box)
    label = db.Text(name, db.Trans(box.center()))
    label.size = box.width() // 10
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    image_top.shapes(label_layer).insert(label)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("apply-text-trans", "true")
# the built-in font keeps one size at every zoom, font 2 is a vector font that scales with the layout
view.set_config("text-font", "2")
view.show_layout(image, False)
view.max_hier()
view.clear_layers()
styles = [
    (block_layer, "#d8ecd3", "#2e7d32", 0, 1),
    (cell_layer, "#4a78b5", "#4a78b5", 0, 1),
    (macro_layer, "#e8902a", "#8a4b00", 0, 1),
    (pin_layer, "#2e7d32", "#2e7d32", 0, 2),
    (label_layer, "#1b3d1c", "#1b3d1c", 0, 2),
    (die_layer, "#ffffff", "#000000", 1, 1),
]
for layer, fill, frame, pattern, line in styles:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{image.get_info(layer).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

# the die, a margin of 1% round it, at the long side asked for
frame = die.enlarged(int(max(die.width(), die.height()) * 0.01))
scale = arguments.long_side / max(frame.width(), frame.height())
width = max(1, round(frame.width() * scale))
height = max(1, round(frame.height() * scale))
view.zoom_box(frame.to_dtype(image.dbu))
view.save_image_with_options(arguments.png_file, width, height, 0, 1, 0, frame.to_dtype(image.dbu), False)
print(f"layout_image: {arguments.png_file} {width} x {height} px, "
      f"{die.width() * design.dbu:.3f} x {die.height() * design.dbu:.3f} um, "
      f"{len(blocks)} blocks, {macros.count()} macros")
