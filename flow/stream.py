import os
import re
import sys

import klayout.db as db

def_file, gds_file = sys.argv[1:3]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef = os.path.join(platform, "lef")
vts = ("L", "R", "SL")

# READ THE DEF
# The platform's technology gives the layer map and the database unit. Its LEF
# paths are relative to the DEF's folder, so they are given here in full.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = (
    [os.path.join(lef, "asap7_tech_1x_201209.lef")]
    + [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
    + [os.path.join(lef, name) for name in sorted(os.listdir(lef)) if name.startswith("fakeram")]
)
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# MERGE THE CELL LAYOUTS
# The abstracts from the LEF are emptied and the kit's cell layouts read in
# their place. Vias made by the DEF reader are kept.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in vts:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(top.name)
final_top.copy_tree(top)

# CHECKS
# The fakeram macros are abstracts with no layout, so they stay empty.
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != final_top.cell_index() and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not instantiated")
        errors += 1

final.write(gds_file)
print(f"wrote {gds_file}, {sum(1 for _ in final.each_cell())} cells")
sys.exit(1 if errors else 0)
