# Run as: klayout -zz -r flow/layout_png.py -rd def_file=PLACE.def -rd out=PNG -rd lefs="TECH.lef CELLS.lef ..."
# Add -rd wires=1 to draw the signal routing of a routed DEF.
import os

import pya

WIDTH = 1200
HEIGHT = 820

# The LEF/DEF reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = True
config.placement_blockage_layer = "BLOCKAGES (201/0)"
config.produce_obstructions = False
draw_wires = globals().get("wires", "0") == "1"
config.produce_routing = draw_wires
config.produce_special_routing = False
config.produce_labels = False
config.produce_lef_labels = False
config.produce_pins = False
config.produce_lef_pins = False
config.produce_via_geometry = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
layout = view.active_cellview().layout()
top = view.active_cellview().cell

# INSTANCES
# Each instance is drawn as its LEF outline on a layer of its class. Taps and fill are left out, since at
# this scale they would cover the whole core.
sizes = {}
for path in config.lef_files:
    with open(path) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = pya.Box(0, 0, round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))
macros = layout.layer(pya.LayerInfo(203, 0, "MACROS"))
cells = layout.layer(pya.LayerInfo(200, 0, "CELLS"))
die = layout.layer(pya.LayerInfo(202, 0, "DIE"))
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    outline = sizes[name].transformed(instance.trans)
    if name.startswith("sky130_sram"):
        top.shapes(macros).insert(outline)
    elif not any(part in name for part in ("tapvpwrvgnd", "fill_", "decap_")):
        top.shapes(cells).insert(outline)
top.clear_insts()

with open(def_file) as handle:
    for line in handle:
        if line.startswith("DIEAREA"):
            x1, y1, x2, y2 = (int(value) for value in line.replace("(", " ").replace(")", " ").split()[1:5])
            top.shapes(die).insert(pya.Box(x1, y1, x2, y2))
            break

# LAYERS
styles = {"DIE": (0x000000, 1, 1), "CELLS": (0x2f6fd0, 0, 0), "MACROS": (0x8a8a8a, 0, 1),
          "BLOCKAGES": (0xd03030, 5, 1)}
if draw_wires:
    styles.update({"met1": (0xb0c8f0, 0, 0), "met2": (0xe8b070, 0, 0), "met3": (0x90d090, 0, 0),
                   "met4": (0xd090d0, 0, 0)})
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name or ""
    if name not in styles:
        continue
    color, pattern, width = styles[name]
    node = pya.LayerPropertiesNode()
    node.source_layer_index = index
    node.source_cellview = 0
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(out, WIDTH, HEIGHT)
print(f"layout_png: wrote {out}")
