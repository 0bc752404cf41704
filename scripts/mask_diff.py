import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(description="Flattened XOR of two GDS files, layer by layer: the masks that a metal-only fix changes")
parser.add_argument("--start", required=True, help="the GDS before the fix")
parser.add_argument("--eco", required=True, help="the GDS after the fix")
parser.add_argument("--top", required=True, help="the top cell in both files")
parser.add_argument("--held", default="", help="metal and via layers that must not change, for example M6,V6,M7")
parser.add_argument("--technology", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout", "asap7.lyt"),
                    help="the KLayout technology whose layer map names the layers")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=20.0)
parser.add_argument("--show", type=int, default=4, help="sites printed for each differing base layer")
args = parser.parse_args()

# LAYER NAMES
# The technology's LEF/DEF layer map gives the GDS layer number of every
# metal and via. All datatypes of such a number (drawing, pin, label) are one
# mask. Every other layer and datatype is a base layer on its own.
for path in (args.start, args.eco, args.technology):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} does not exist")
technology = ElementTree.parse(args.technology).getroot()
layer_map = technology.findtext("reader-options/lefdef/layer-map") or ""
masks = {}
for name, number in re.findall(r"'(\w+) : (\d+)/\d+'", layer_map):
    if re.fullmatch(r"[MV]\d", name):
        masks[name] = int(number)
if not masks:
    sys.exit(f"error: no metal or via layer in the layer map of {args.technology}")
mask_of = {number: name for name, number in masks.items()}
held = [name for name in args.held.replace(",", " ").split()]
for name in held:
    if name not in masks:
        sys.exit(f"error: --held names {name}, which is not a metal or via layer of {args.technology}")

descriptions = {}
properties = technology.findtext("layer-properties_file")
if properties:
    properties = os.path.join(os.path.dirname(args.technology), properties)
if properties and os.path.isfile(properties):
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        found = re.fullmatch(r"(\d+)/(\d+)@\d+", entry.findtext("source") or "")
        if found:
            text = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
            descriptions[(int(found.group(1)), int(found.group(2)))] = text

# READ
started = time.time()
layouts = []
for path in (args.start, args.eco):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"error: {path} has no cell {args.top}")
    layouts.append((layout, top))
if layouts[0][0].dbu != layouts[1][0].dbu:
    sys.exit(f"error: database units differ, {layouts[0][0].dbu} and {layouts[1][0].dbu} um")
dbu = layouts[0][0].dbu
read_seconds = time.time() - started

pairs = set()
for layout, top in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        pairs.add((info.layer, info.datatype))
groups = {}
for layer, datatype in sorted(pairs):
    if layer in mask_of:
        groups.setdefault(mask_of[layer], []).append((layer, datatype))
    else:
        groups[f"{layer}/{datatype}"] = [(layer, datatype)]

# XOR
# Both files are cut into tiles and each tile is flattened and compared on
# its own, so memory stays bounded on a full chip.
processor = db.TilingProcessor()
processor.threads = args.threads
processor.tile_size(args.tile_um, args.tile_um)
processor.dbu = dbu
results = {}
script = []
for number, (group, members) in enumerate(sorted(groups.items())):
    sides = []
    for side, (layout, top) in zip("ab", layouts):
        names = []
        for index, (layer, datatype) in enumerate(members):
            name = f"{side}{number}_{index}"
            processor.input(name, layout, top.cell_index(), layout.layer(db.LayerInfo(layer, datatype)))
            names.append(name)
        sides.append("(" + " + ".join(names) + ")")
    results[group] = db.Region()
    processor.output(f"x{number}", results[group])
    script.append(f"_output(x{number}, {sides[0]} ^ {sides[1]});")
processor.queue(" ".join(script))
processor.execute("mask_diff")
seconds = time.time() - started


# REPORT
# Masks in process order (V0, M1, V1, M2 ...), then the base layers.
def order(group):
    if group in masks:
        return (0, 2 * int(group[1]) + (group[0] == "V"), 0)
    return (1,) + groups[group][0]


failures = 0
changed = []
for group in sorted(groups, key=order):
    difference = results[group].merged()
    if difference.is_empty():
        continue
    area = difference.area() * dbu * dbu
    text = f"{difference.count()} polygons, {area:.4f} um2 differ"
    if group in masks:
        changed.append(group)
        if group in held:
            failures += 1
            print(f"held layer {group}: {text} FAIL")
        else:
            print(f"mask {group}: {text}")
    else:
        failures += 1
        # Differences less than 1 um apart are reported as one site.
        sites = difference.sized(round(0.5 / dbu)).merged()
        places = []
        for polygon in sites.each():
            centre = polygon.bbox().center()
            places.append(f"({centre.x * dbu:.2f}, {centre.y * dbu:.2f})")
            if len(places) == args.show:
                break
        description = descriptions.get(groups[group][0], "not in the layer properties")
        count = sites.count()
        print(f"base layer {group} ({description}): {text} at {count} site{'s' if count > 1 else ''}, "
              f"{'first ' if count > len(places) else ''}{' '.join(places)} FAIL")

base = [group for group in groups if group not in masks]
print(f"masks changed: {' '.join(changed) if changed else 'none'} ({len(changed)} of {len(masks)} metal and via layers)")
print(f"mask_diff: {len(groups)} layers compared ({len(base)} base), {seconds:.1f} s "
      f"({read_seconds:.1f} s reading) with {args.threads} threads and {args.tile_um:g} um tiles {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
