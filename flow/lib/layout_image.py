"""Renders a placed DEF as a small PNG: cells, macros, supply straps and pins.

Usage: layout_image.py DEF PNG LEF...
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay

def_path, image_path = sys.argv[1], sys.argv[2]
lefs = sys.argv[3:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
cellview = view.load_layout(def_path, options, False)
view.clear_layers()

layout = view.cellview(cellview).layout()

# Macros get a layer of their own, the die outline goes, and the cells are
# flattened so that no instance is labelled
outline = layout.find_layer("OUTLINE")
macro = layout.layer(db.LayerInfo(100, 0, "MACRO"))
supply_pins = layout.find_layer("Metal4.PIN")
for cell in layout.each_cell():
    if cell.name.startswith("RM_"):
        cell.shapes(macro).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
        if supply_pins is not None:
            cell.shapes(supply_pins).clear()
layout.top_cell().shapes(outline).clear()
layout.top_cell().flatten(-1, True)

# Cell outlines, macros, supply straps and pins, from the bottom up
styles = [
    ("OUTLINE", "#6d8fc7", "#2f4f8f", 0),
    ("MACRO", "#c8c8c8", "#606060", 0),
    ("Metal5", "#e0a030", "#b07010", 1),
    ("TopMetal1", "#d04040", "#a02020", 1),
    ("Metal2.PIN", "#10a010", "#10a010", 0),
    ("Metal4.PIN", "#10a010", "#10a010", 0),
]
for name, fill, frame, dither in styles:
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            node = lay.LayerPropertiesNode()
            node.source = f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}@1"
            node.fill_color = int(fill[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = dither
            node.transparent = True
            view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image_path, int(os.environ.get("IMAGE_WIDTH", "1600")), int(os.environ.get("IMAGE_HEIGHT", "760")))
