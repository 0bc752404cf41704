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

def read_names(path):
    with open(path) as names:
        return set(line.split()[0] for line in names if line.strip() and not line.startswith("#"))


# PATCHES
# The router's patches (opcode RECT) are left out by the wire path iterator.
# Each is kept as four offsets from the path's last point: the opcode's own
# operand and three more (RECT is 14 under the opcode mask 0x1f). The
# decoder gives no usable accessor for them here, so they are read from the
# raw wire in order.
def raw_patches(wire):
    return [(index, tuple(wire.getData(index + k) for k in range(4)))
            for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]


# Each patch as (layer, x_min, y_min, x_max, y_max), on the path's current
# layer at the last point before it. A patch must have an area (one copied
# as zero offsets from the origin once reached the database as 24 empty
# shapes at 0, 0).
def wire_patches(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    patches = iter(raw_patches(wire))
    found = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.POINT:
            last = decoder.getPoint()[:2]
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            last = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index, (x1, y1, x2, y2) = next(patches)
            if last is None or x2 <= x1 or y2 <= y1:
                sys.exit("held route: net %s has an empty or unplaced patch %s"
                         % (wire.getNet().getName(), (x1, y1, x2, y2)))
            found.append((decoder.getLayer(), last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2))
    return found


edited_nets = sorted(read_names(net_list))
if not edited_nets:
    sys.exit("held route: no net to route in " + net_list)

# ROUNDS
# A held wire can block a pin of an edited net. Each round is a short
# search of five passes, whose markers name the held wires in the way, and
# their nets are routed again beside the edited ones in the next round. The
# router's later passes on stubborn tiles grew past 46 GB here, so no round
# runs them. The rounds are separate sessions.
round_number = int(os.environ.get("HELD_ROUND", "1"))
rounds = int(os.environ.get("HELD_ROUNDS", "8"))
released_list = os.path.join(results_dir, log_name + "_released.txt")
released = read_names(released_list) if round_number > 1 else set()
route_nets = sorted(set(edited_nets) | released)
print("held route: round %d of %d, %d edited nets and %d released neighbours"
      % (round_number, rounds, len(edited_nets), len(released)))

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

# WINDOWS
# The router sees only the neighbourhood of the edited nets: a window round
# the pins of each, with the held wires, cells and supply shapes that touch
# it. The rest of the die is left out of the scratch session, which keeps
# the router's memory and time to those windows. Every routed shape must
# then lie 1 um inside its net's window, so that every shape near it was
# in the session (checked at the splice).
margin = int(float(os.environ.get("HELD_MARGIN", "5")) * block.getDbUnitsPerMicron())
windows = {}
for name in route_nets:
    net = block.findNet(name)
    if net is None:
        sys.exit("held route: the DEF lacks net %s" % name)
    boxes = [iterm.getInst().getBBox() for iterm in net.getITerms()]
    boxes += [bterm.getBBox() for bterm in net.getBTerms()]
    if not boxes:
        sys.exit("held route: net %s has no pin" % name)
    windows[name] = (min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                     max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
bin_size = 20 * block.getDbUnitsPerMicron()
bins = {}
for window in windows.values():
    for column in range(window[0] // bin_size, window[2] // bin_size + 1):
        for row in range(window[1] // bin_size, window[3] // bin_size + 1):
            bins.setdefault((column, row), []).append(window)


def near(x_min, y_min, x_max, y_max):
    for column in range(x_min // bin_size, x_max // bin_size + 1):
        for row in range(y_min // bin_size, y_max // bin_size + 1):
            for window in bins.get((column, row), ()):
                if x_min <= window[2] and x_max >= window[0] and y_min <= window[3] and y_max >= window[1]:
                    return True
    return False


started = time.time()
held = 0
held_shapes = 0
for net in block.getNets():
    if net.getName() in route_nets:
        continue
    if net.isSpecial():
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not near(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax()):
                    odb.dbSBox_destroy(sbox)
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
                if not near(item.xMin(), item.yMin(), item.xMax(), item.yMax()):
                    continue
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
        for layer, x_min, y_min, x_max, y_max in wire_patches(wire):
            if near(x_min, y_min, x_max, y_max):
                odb.dbSBox_create(swire, layer, x_min, y_min, x_max, y_max, "NONE")
                held_shapes += 1
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not near(box.xMin(), box.yMin(), box.xMax(), box.yMax()):
        odb.dbInst_destroy(inst)
        removed += 1
print("held route: %d nets held as special wiring (%d shapes in %d windows), %d cells outside the windows left out, in %.0f s"
      % (held, held_shapes, len(windows), removed, time.time() - started))

missing = [name for name in route_nets if block.findNet(name) is None]
if missing:
    sys.exit("held route: the DEF lacks nets %s" % " ".join(missing[:10]))
for name in edited_nets:
    if block.findNet(name).getWire() is not None:
        sys.exit("held route: net %s still has wires; the edit must remove them" % name)
for name in released:
    if block.findNet(name).getWire() is not None:
        odb.dbWire_destroy(block.findNet(name).getWire())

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
last_round = round_number == rounds
iterations = 5
tcl("detailed_route -output_drc %s -droute_end_iter %d -verbose 1" % (drc_report, iterations))
violations = int(tcl("detailed_route_num_drvs"))
print("held route: round %d, %d routing violations" % (round_number, violations))
if violations and last_round:
    sys.exit("held route: %d routing violations left after %d rounds (%s)" % (violations, rounds, drc_report))
if violations:
    # Signal nets that a marker names beside an edited net. Clock nets stay
    # held, so the tree's wiring is never drawn again.
    with open(drc_report) as report:
        named = set(re.findall(r"net:(\S+)", report.read()))
    blocking = set()
    for name in named - set(route_nets):
        net = block.findNet(name) or block.findNet(name.replace("\\", ""))
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        blocking.add(net.getName())
    if not blocking:
        sys.exit("held route: %d violations, and no held signal net to release (%s)" % (violations, drc_report))
    with open(released_list, "w") as names:
        names.write("".join(name + "\n" for name in sorted(released | blocking)))
    print("held route: %d held nets released for round %d" % (len(blocking), round_number + 1))
    sys.stdout.flush()
    os.environ["HELD_ROUND"] = str(round_number + 1)
    with open("/proc/self/cmdline", "rb") as command:
        arguments = [part.decode() for part in command.read().split(b"\0") if part]
    os.execv("/proc/self/exe", arguments)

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
    # A patch (RECT) is kept as four offsets from the path's last point: the
    # opcode's own operand and three more. The decoder gives no usable
    # accessor for them here, so they are read from the raw wire in order.
    patches = iter(raw_patches(source))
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
            index, offsets = next(patches)
            encoder.addRect(*offsets)
        elif opcode == odb.dbWireDecoder.ITERM:
            encoder.addITerm(main_iterm(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(main_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            pass
        else:
            sys.exit("held route: net %s has wire opcode %s, which the splice does not copy" % (name, opcode))
    encoder.end()

# The copy must give the same shapes as the route, its patches included.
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
    for layer, x_min, y_min, x_max, y_max in wire_patches(wire):
        shapes.append((layer.getName(), x_min, y_min, x_max, y_max))
    return sorted(shapes)


layer_use = {}
inset = 1 * block.getDbUnitsPerMicron()
for name in route_nets:
    shapes = wire_shapes(main_block.findNet(name).getWire())
    window = windows[name]
    for shape in shapes:
        corners = shape[1:] if len(shape) == 5 else shape[1:] * 2
        if (corners[0] < window[0] + inset or corners[1] < window[1] + inset
                or corners[2] > window[2] - inset or corners[3] > window[3] - inset):
            sys.exit("held route: net %s is routed at %s, outside its window %s" % (name, corners, window))
    if wire_shapes(block.findNet(name).getWire()) != shapes:
        sys.exit("held route: the copy of net %s differs from its route" % name)
    for shape in shapes:
        layer_use[shape[0]] = layer_use.get(shape[0], 0) + 1

print("held route: %d nets spliced into %s (%d edited, %d released; %d points); shapes by layer and via: %s"
      % (len(route_nets), start_db, len(edited_nets), len(released), spliced_shapes,
         ", ".join("%s %d" % item for item in sorted(layer_use.items()))))
odb.write_db(main, out_db)
