import os
import re
import sys
import time

import odb
from openroad import Design, Tech

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
results_dir = os.environ["RESULTS_DIR"]
threads = os.environ["THREADS"]
start_db = os.environ["HELD_START_DB"]
scratch_def = os.environ["HELD_DEF"]
net_list = os.environ["HELD_NETS"]
out_db = os.environ["HELD_OUT"]
top_layer = os.environ.get("HELD_TOP_LAYER", "M4")
log_name = os.environ.get("HELD_LABEL", "held_route")

with open(net_list) as names:
    route_nets = sorted(set(line.split()[0] for line in names if line.strip() and not line.startswith("#")))
if not route_nets:
    sys.exit("held route: no net to route in " + net_list)

# SCRATCH SESSION
# Read from the DEF, since marking nets special in a session read from the
# database crashes the router. Every net but the edited ones becomes
# special, with its wires as special wires, so that the router keeps them as
# they are and routes only the edited nets.
tech = Tech()
tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
for vt in ("L", "R", "SL"):
    tech.readLef(os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_128x64"):
    tech.readLef(os.path.join(platform, "lef", macro + ".lef"))
design = Design(tech)
design.readDef(scratch_def)
block = design.getBlock()

started = time.time()
held = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in route_nets or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                item = shape.shape
                point = shape.point
                if item.isVia():
                    via = item.getTechVia()
                    if via is not None:
                        odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
                    else:
                        odb.dbSBox_create(swire, item.getVia(), point.getX(), point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, item.getTechLayer(), item.xMin(), item.yMin(),
                                      item.xMax(), item.yMax(), "NONE")
                held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print("held route: %d nets held as special wiring (%d shapes) in %.0f s"
      % (held, held_shapes, time.time() - started))

missing = [name for name in route_nets if block.findNet(name) is None]
if missing:
    sys.exit("held route: the DEF lacks nets %s" % " ".join(missing[:10]))
for name in route_nets:
    if block.findNet(name).getWire() is not None:
        sys.exit("held route: net %s still has wires; the edit must remove them" % name)

# ROUTE
# The edited nets are local, so they are kept to the lower layers, and the
# layers above are left as they were.
def tcl(command):
    result = design.evalTclString("list [catch {%s} message] $message" % command)
    code, message = result.split(" ", 1)
    if code != "0":
        sys.exit("held route: %s failed: %s" % (command.split()[0], message))
    return message.strip("{}")


drc_report = os.path.join(results_dir, "reports", log_name + "_drc.rpt")
tcl("set_thread_count %s" % threads)
tcl("set_routing_layers -signal M2-%s" % top_layer)
tcl("global_route -congestion_report_file %s"
    % os.path.join(results_dir, "reports", log_name + "_congestion.rpt"))
tcl("detailed_route -output_drc %s -droute_end_iter 64 -verbose 1" % drc_report)
violations = int(tcl("detailed_route_num_drvs"))
print("held route: %d routing violations" % violations)
if violations:
    sys.exit("held route: %d routing violations left (%s)" % (violations, drc_report))

# SPLICE
# The edited nets' wires are copied into the start database path by path;
# every other net of it is left as it was.
main = odb.dbDatabase.create()
odb.read_db(main, start_db)
main_block = main.getChip().getBlock()
main_tech = main.getTech()


def main_iterm(iterm):
    inst = main_block.findInst(iterm.getInst().getName())
    found = inst.findITerm(iterm.getMTerm().getName()) if inst else None
    if found is None:
        sys.exit("held route: no pin %s/%s in the start database"
                 % (iterm.getInst().getName(), iterm.getMTerm().getName()))
    return found


def main_via(via):
    found = main_block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(main_block, via)
    return found


spliced_shapes = 0
for name in route_nets:
    source = block.findNet(name).getWire()
    target_net = main_block.findNet(name)
    if source is None:
        sys.exit("held route: net %s was not routed" % name)
    if target_net is None:
        sys.exit("held route: the start database lacks net %s" % name)
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    target = odb.dbWire_create(target_net)
    decoder = odb.dbWireDecoder()
    encoder = odb.dbWireEncoder()
    decoder.begin(source)
    encoder.begin(target)
    junctions = {}
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = main_tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            last_x, last_y = x, y
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
            spliced_shapes += 1
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            last_x, last_y = x, y
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
            spliced_shapes += 1
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = main_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == odb.dbWireDecoder.VIA:
            via = main_via(decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # A patch is stored as offsets from the path's last point; the
            # offsets are read back from the patch's shape.
            patch = odb.dbShape()
            source.getShape(decoder.getJunctionId(), patch)
            encoder.addRect(patch.xMin() - last_x, patch.yMin() - last_y,
                            patch.xMax() - last_x, patch.yMax() - last_y)
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(main_iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(main_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            sys.exit("held route: net %s has wire opcode %s, which the splice does not copy" % (name, opcode))
    encoder.end()

# The copy must give the same shapes as the route.
def wire_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                via = item.getTechVia() or item.getVia()
                shapes.append((via.getName(), shape.point.getX(), shape.point.getY()))
            else:
                shapes.append((item.getTechLayer().getName(), item.xMin(), item.yMin(), item.xMax(), item.yMax()))
    return sorted(shapes)


layer_use = {}
for name in route_nets:
    shapes = wire_shapes(main_block.findNet(name).getWire())
    if wire_shapes(block.findNet(name).getWire()) != shapes:
        sys.exit("held route: the copy of net %s differs from its route" % name)
    for shape in shapes:
        layer_use[shape[0]] = layer_use.get(shape[0], 0) + 1

print("held route: %d nets spliced into %s (%d points); shapes by layer and via: %s"
      % (len(route_nets), start_db, spliced_shapes,
         ", ".join("%s %d" % item for item in sorted(layer_use.items()))))
odb.write_db(main, out_db)
