import csv
import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, map_file, image_file = sys.argv[1:4]
lef = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# LAYOUT
# Cell and macro outlines only, from the DEF and the kit's LEF.
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE : 31/0"
config.produce_special_routing = False
config.produce_regular_routing = False
config.produce_via_geometry = False
config.produce_pins = False
config.produce_obstructions = False
config.produce_blockages = False
config.lef_files = [os.path.join(lef, "asap7_tech_1x_201209.lef")] + [
    os.path.join(lef, name) for name in sorted(os.listdir(lef)) if name.startswith(("asap7sc7p5t_28_", "fakeram"))
]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "3")
cellview = view.load_layout(def_file, options, True)
layout = view.cellview(cellview).layout()
top = layout.top_cell()

# CLUSTERS
# A square of 4 um on each cluster's cells, labelled with its name.
clusters = {}
with open(map_file) as spare_map:
    for row in csv.reader((line for line in spare_map if not line.startswith("#")), delimiter="\t"):
        name, x, y = row[0], float(row[5]), float(row[6])
        clusters.setdefault(name, []).append((x, y))
marker = layout.layer(200, 0)
label = layout.layer(201, 0)
for name, places in sorted(clusters.items()):
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    top.shapes(marker).insert(db.DBox(x - 2.0, y - 2.0, x + 2.0, y + 2.0))
    top.shapes(label).insert(db.DText(name, db.DTrans(db.DVector(x + 2.5, y + 2.5))))

# DRAWING
view.clear_layers()
for source, colour, pattern in (("31/0@1", 0xb0b0b0, 1), ("200/0@1", 0xd02020, 0), ("201/0@1", 0x202020, 1)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(image_file, 1200, 600)
print("spare picture: %d clusters drawn in %s" % (len(clusters), image_file))
