import os
import sys

import odb

start_db, out_file = sys.argv[1:3]
fill_prefixes = ("FILLER", "DECAP")
bin_um = 0.5
row_um = 0.27

db = odb.dbDatabase.create()
odb.read_db(db, start_db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
size = int(bin_um * dbu)
height = int(row_um * dbu)

# BINS
# Signal wires and vias on the layers that reach a cell's pins, and the
# cells other than fill, counted in bins of half a micron by one row.
wires = {}
cells = {}


def add(table, box_x0, box_y0, box_x1, box_y1):
    for column in range(box_x0 // size, box_x1 // size + 1):
        for row in range(box_y0 // height, box_y1 // height + 1):
            table[(column, row)] = table.get((column, row), 0) + 1


pin_layers = {"M1", "M2", "V1", "V2"}
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
                if not layers & {"M1", "M2"}:
                    continue
            elif item.getTechLayer().getName() not in pin_layers:
                continue
            add(wires, item.xMin(), item.yMin(), item.xMax(), item.yMax())
for inst in block.getInsts():
    if inst.getMaster().getName().startswith(fill_prefixes):
        continue
    box = inst.getBBox()
    add(cells, box.xMin() + 1, box.yMin() + 1, box.xMax() - 1, box.yMax() - 1)

with open(out_file, "w") as out:
    out.write("# bin %.2f by %.2f um: column row wires cells\n" % (bin_um, row_um))
    for key in sorted(set(wires) | set(cells)):
        out.write("%d %d %d %d\n" % (key[0], key[1], wires.get(key, 0), cells.get(key, 0)))
print("wire density: %d bins with wires, %d with cells" % (len(wires), len(cells)))
