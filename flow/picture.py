import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

layout_file, image_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# LAYERS
# The platform's layer map turns DEF layer names into the GDS numbers, so a
# placed DEF and the final GDS are drawn alike.
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    lefdef_map = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", technology.read(), re.S).group(1)
layer_numbers = {}
for name, layer, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", lefdef_map):
    layer_numbers[name] = (int(layer), int(datatype))

colours = {
    "OUTLINE": "#808080",
    "M2": "#a0c8ff",
    "M3": "#60c060",
    "M4": "#e0b040",
    "M5": "#e06060",
    "M6": "#a060e0",
    "M7": "#40b0b0",
    "M8": "#d040a0",
    "M9": "#606060",
}

options = db.LoadLayoutOptions()
if layout_file.endswith(".def"):
    lef = os.path.join(platform, "lef")
    config = options.lefdef_config
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
        os.path.join(lef, name)
        for name in sorted(os.listdir(lef))
        if name.startswith(("asap7sc7p5t_28_", "fakeram"))
    ]
    config.layer_map = db.LayerMap.from_string(
        "\n".join(f"{name} : {layer}/{datatype}" for name, (layer, datatype) in layer_numbers.items())
    )

# DRAWING
# The supply grid and vias are left out, so that cells, macros and signal
# wires show.
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cellview = view.load_layout(layout_file, options, True)
layout = view.cellview(cellview).layout()
view.clear_layers()
layer_numbers["OUTLINE"] = (31, 0)
for name in colours:
    layer, datatype = layer_numbers[name]
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = int(colours[name][1:], 16)
    properties.frame_color = int(colours[name][1:], 16)
    properties.dither_pattern = 1 if name == "OUTLINE" else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 600)
