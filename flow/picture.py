# =============================================================================
# picture.py: layout picture of a stage from its DEF
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, content, *lef_paths = sys.argv[1:]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_paths
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (99/0)"

view = lay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()

# Cell, macro and die outlines as frames, so that blockages and metal show
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current().dup()
    if properties.source_layer == 99:
        properties.dither_pattern = 1
        properties.fill_color = properties.frame_color = 0x909090
    elif content == "cells" and "BLK" not in properties.source and "PIN" not in properties.source:
        properties.visible = False
    view.set_layer_properties(layers, properties)
    layers.next()
view.zoom_fit()
view.save_image(png_path, 1600, 800)
