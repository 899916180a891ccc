# ============================================================================
# layout_picture.py      PNG of the CDFE floorplan by unit
# ============================================================================
#
# klayout -zz -r scripts/layout_picture.py -rd boxes=TXT -rd picture=PNG

import re
import pya

# Units and colours
UNITS = [
    ("macro",     r"^$",                                "#7f7f7f"),
    ("spare",     r"^spare",                            "#000000"),
    ("lane",      r"g_lane\\?\[(\d)",                    None),
    ("estimator", r"u_estimator",                       "#d62728"),
    ("coef",      r"u_coef_store",                      "#1f77b4"),
    ("delay",     r"u_delay_store",                     "#2ca02c"),
    ("control",   r"u_apb|u_pix_ctrl|u_.*reset_sync",   "#9467bd"),
    ("capture",   r"u_capture|u_stage_control",         "#8c564b"),
]
LANE_COLOURS = ["#ff7f0e", "#ffbb78", "#e377c2", "#f7b6d2",
                "#bcbd22", "#dbdb8d", "#17becf", "#9edae5"]

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("cdfe")
layers = {}


def layer_for(key, colour):
    if key not in layers:
        number = len(layers) + 1
        layers[key] = (layout.layer(number, 0), number, colour)
    return layers[key][0]


def unit_of(name, is_macro):
    if is_macro:
        return "macro", "#7f7f7f"
    for unit, pattern, colour in UNITS[1:]:
        match = re.search(pattern, name)
        if match:
            if unit == "lane":
                lane = int(match.group(1))
                return f"lane{lane}", LANE_COLOURS[lane]
            return unit, colour
    return "other", "#c7c7c7"


# Boxes
with open(boxes) as source:
    for line in source:
        fields = line.split()
        if fields[0] == "die":
            x0, y0, x1, y1 = (float(v) for v in fields[1:5])
            top.shapes(layer_for("die", "#ffffff")).insert(pya.DBox(x0, y0, x1, y1))
            continue
        name = fields[0]
        x0, y0, x1, y1 = (float(v) for v in fields[1:5])
        unit, colour = unit_of(name, fields[5] == "1")
        top.shapes(layer_for(unit, colour)).insert(pya.DBox(x0, y0, x1, y1))

# Picture
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "cdfe"
for key, (layer_index, number, colour) in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = 0x000000 if key == "die" else int(colour[1:], 16)
    node.dither_pattern = 1 if key == "die" else 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, 340)
