# Picture of a placed or routed DEF: cells, macros, keep-out and pins
# Usage: klayout -zz -r scripts/image.py -rd def_file=<def> -rd png=<png>

import os
import pya

lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lef_files = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             "fakeram_256x64.lef", "fakeram7_256x32.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, name) for name in lef_files]
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# Layers of the picture
die = pya.Box()
outline = layout.find_layer("OUTLINE")
for shape in top.shapes(outline).each():
    die += shape.bbox()
top.shapes(outline).clear()
cells = layout.layer(pya.LayerInfo(100, 0, "cells"))
macros = layout.layer(pya.LayerInfo(101, 0, "macros"))
keepout = layout.layer(pya.LayerInfo(102, 0, "keepout"))
pins = layout.layer(pya.LayerInfo(103, 0, "pins"))
frame = layout.layer(pya.LayerInfo(104, 0, "die"))

# Instances are drawn by their LEF sizes, as the reader leaves the macros empty.
sizes = {}
for name in lef_files[1:]:
    macro = None
    for line in open(os.path.join(lef_dir, name)):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = pya.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("fakeram"):
        top.shapes(macros).insert(sizes[name].transformed(instance.trans))
    elif name in sizes and not name.startswith("FILLER"):
        top.shapes(cells).insert(sizes[name].transformed(instance.trans))
for name in ("PLACEMENT_BLK",):
    index = layout.find_layer(name)
    if index is not None:
        for shape in top.shapes(index).each():
            top.shapes(keepout).insert(shape.bbox())
for name in ("M4.PIN", "M5.PIN"):
    index = layout.find_layer(name)
    if index is not None:
        for shape in top.shapes(index).each():
            top.shapes(pins).insert(shape.bbox().enlarged(400, 400))
top.clear_insts()
top.shapes(frame).insert(pya.Path([die.p1, pya.Point(die.left, die.top), die.p2,
                                   pya.Point(die.right, die.bottom), die.p1], 200))

view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier_levels = 1
for index, colour in ((cells, 0xb0b0b0), (macros, 0x3050b0), (keepout, 0xe02020),
                      (pins, 0x10a010), (frame, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % layout.get_info(index).layer
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.zoom_box(pya.DBox(die.enlarged(4000, 4000)) * layout.dbu)
view.save_image(png, 1800, 1220)
