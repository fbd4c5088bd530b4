# =============================================================================
# unit_map.py: layout picture with cells coloured by unit
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

map_path, png_path = sys.argv[1:3]

colours = {
    "macro": 0x505050, "ingress": 0x1f77b4, "egress": 0xd62728, "track": 0x9467bd,
    "regs": 0x8c564b, "cdc": 0xe377c2, "other": 0x7f7f7f,
    "lane0": 0x2ca02c, "lane1": 0xff7f0e, "lane2": 0x17becf, "lane3": 0xbcbd22,
    "lane4": 0x98df8a, "lane5": 0xffbb78, "lane6": 0xaec7e8,
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("prd")
layers = {}
die = None

with open(map_path) as handle:
    for line in handle:
        unit, *numbers = line.split()
        x1, y1, x2, y2 = (float(value) for value in numbers)
        box = db.DBox(x1, y1, x2, y2)
        if unit == "die":
            die = box
            continue
        if unit not in layers:
            layers[unit] = layout.layer(len(layers) + 1, 0, unit)
        top.shapes(layers[unit]).insert(box)

outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(die)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "prd"

for unit, layer in list(layers.items()) + [("die", outline)]:
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(layer).layer}/0@1"
    colour = colours.get(unit, 0x000000)
    properties.fill_color = colour
    properties.frame_color = 0x000000 if unit in ("die", "macro") else colour
    properties.dither_pattern = 0 if unit != "die" else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 960, 480)
