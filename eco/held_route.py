import os
import re
import subprocess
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
restore = os.environ.get("HELD_RESTORE") == "1"
rounds = int(os.environ.get("HELD_ROUNDS", "8"))
# Keep-outs come from the check of the spliced database (below), one line
# each: layer and box in database units. Either list may be missing in a
# round, and the first round removes any that an earlier run left.
released_list = os.path.join(results_dir, log_name + "_released.txt")
keepout_list = os.path.join(results_dir, log_name + "_keepouts.txt")
pinned_list = os.path.join(results_dir, log_name + "_pinned.txt")
if round_number == 1:
    for stale in (released_list, keepout_list, pinned_list):
        if os.path.exists(stale):
            os.remove(stale)
released = read_names(released_list) if os.path.exists(released_list) else set()
pinned = read_names(pinned_list) if os.path.exists(pinned_list) else set()
keepouts = []
if os.path.exists(keepout_list):
    with open(keepout_list) as lines:
        keepouts = [line.split() for line in lines if line.strip()]
route_nets = sorted(set(edited_nets) | released)
print("held route: round %d of %d, %d edited nets, %d released neighbours and %d keep-outs"
      % (round_number, rounds, len(edited_nets), len(released), len(keepouts)))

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
# The highest routing layer of each held net's wiring, so that a net is
# released only if the route's layers can draw it again.
net_top = {}


def note_layer(net_name, layer):
    if layer is not None and layer.getRoutingLevel() > net_top.get(net_name, 0):
        net_top[net_name] = layer.getRoutingLevel()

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
                if item.isVia():
                    via = item.getTechVia() or item.getVia()
                    note_layer(net.getName(), via.getTopLayer())
                else:
                    note_layer(net.getName(), item.getTechLayer())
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
            note_layer(net.getName(), layer)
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

# KEEP-OUTS
# Each is a routing blockage on one layer round a marker that the check of
# an earlier round's spliced database found between a routed net and a held
# one. The held wires are fixed, so only the routed nets keep clear of it.
for layer_name, x_min, y_min, x_max, y_max in keepouts:
    layer = block.getTech().findLayer(layer_name)
    if layer is None:
        sys.exit("held route: keep-out on unknown layer %s" % layer_name)
    odb.dbObstruction_create(block, layer, int(x_min), int(y_min), int(x_max), int(y_max))

top_level = block.getTech().findLayer(top_layer).getRoutingLevel()

# FENCE
# Outside the windows the session holds no wire or cell. A routed shape is
# safe where it lies 1 um inside the union of the windows, whichever net's
# window that is, and the splice below rejects any other. The band between
# two successive window edges is covered by the same windows along its whole
# height, so the area outside is a list of boxes, band by band. With
# HELD_FENCE=1 each box is also a routing blockage on every layer of the
# route, since the router otherwise sees free room there and takes long
# nets out of their windows.
inset = block.getDbUnitsPerMicron()
inner = [(x0 + inset, y0 + inset, x1 - inset, y1 - inset) for x0, y0, x1, y1 in windows.values()]
die = block.getDieArea()
edges = sorted(set([die.yMin(), die.yMax()] + [y for window in inner for y in (window[1], window[3])
                                               if die.yMin() < y < die.yMax()]))
outside = []
for y0, y1 in zip(edges, edges[1:]):
    x = die.xMin()
    for x0, x1 in sorted((x0, x1) for x0, b0, x1, b1 in inner if b0 <= y0 and b1 >= y1):
        if x0 > x:
            outside.append((x, y0, x0, y1))
        x = max(x, x1)
    if x < die.xMax():
        outside.append((x, y0, die.xMax(), y1))
if os.environ.get("HELD_FENCE") == "1":
    bottom_level = block.getTech().findLayer("M2").getRoutingLevel()
    fence_layers = [layer for layer in block.getTech().getLayers()
                    if layer.getType() == "ROUTING" and bottom_level <= layer.getRoutingLevel() <= top_level]
    for box in outside:
        for layer in fence_layers:
            odb.dbObstruction_create(block, layer, *box)
    print("held route: fence of %d boxes on %d layers outside %d windows" % (len(outside), len(fence_layers), len(inner)))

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


# A held signal net whose wiring lies within the route's layers may be
# drawn again beside the edited nets; clock and supply nets never are.
def releasable(name):
    net = block.findNet(name) or block.findNet(name.replace("\\", ""))
    if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        return None
    if net_top.get(net.getName(), 0) > top_level or net.getName() in pinned:
        return None
    return net.getName()


def next_round():
    os.environ["HELD_ROUND"] = str(round_number + 1)
    with open("/proc/self/cmdline", "rb") as command:
        arguments = [part.decode() for part in command.read().split(b"\0") if part]
    os.execv("/proc/self/exe", arguments)


if violations:
    # Signal nets that a marker names beside an edited net. Clock nets stay
    # held, so the tree's wiring is never drawn again.
    with open(drc_report) as report:
        named = set(re.findall(r"net:(\S+)", report.read()))
    blocking = set(name for name in (releasable(name) for name in named - set(route_nets)) if name)
    if not blocking:
        sys.exit("held route: %d violations, and no held signal net to release (%s)" % (violations, drc_report))
    with open(released_list, "w") as names:
        names.write("".join(name + "\n" for name in sorted(released | blocking)))
    print("held route: %d held nets released for round %d" % (len(blocking), round_number + 1))
    sys.stdout.flush()
    next_round()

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
for name in route_nets:
    shapes = wire_shapes(main_block.findNet(name).getWire())
    for shape in shapes:
        corners = shape[1:] if len(shape) == 5 else shape[1:] * 2
        for box in outside:
            if corners[0] < box[2] and corners[2] > box[0] and corners[1] < box[3] and corners[3] > box[1]:
                sys.exit("held route: net %s is routed at %s, outside the windows" % (name, corners))
    if wire_shapes(block.findNet(name).getWire()) != shapes:
        sys.exit("held route: the copy of net %s differs from its route" % name)
    for shape in shapes:
        layer_use[shape[0]] = layer_use.get(shape[0], 0) + 1

print("held route: %d nets spliced into %s (%d edited, %d released; %d points); shapes by layer and via: %s"
      % (len(route_nets), start_db, len(edited_nets), len(released), spliced_shapes,
         ", ".join("%s %d" % item for item in sorted(layer_use.items()))))

# CHECK
# The router's checker in this session did not see every rule between the
# routed nets and the held wires (four corner-spacing markers on the metal
# level's first build were found only by sign-off). So the spliced database
# is checked afresh in a session of its own, where every net is an ordinary
# routed net, over the box round the windows. A marker between a routed net
# and a held signal net whose wiring lies within the route's layers releases
# that net for the next round, as the router's own markers do; any other
# marker that names a routed net becomes a keep-out on its layer. Clock and
# supply nets are never drawn again. Markers between held nets alone are the
# start database's, and sign-off judges those.
unchecked_db = out_db + ".unchecked"
odb.write_db(main, unchecked_db)
check_report = os.path.join(results_dir, "reports", "%s_check_round%d.rpt" % (log_name, round_number))
if os.path.exists(check_report):
    os.remove(check_report)
check_box = (min(w[0] for w in windows.values()), min(w[1] for w in windows.values()),
             max(w[2] for w in windows.values()), max(w[3] for w in windows.values()))
check_env = dict(os.environ, CHECK_DB=unchecked_db, CHECK_REPORT=check_report,
                 CHECK_BOX=" ".join(str(value) for value in check_box))
check = subprocess.run([os.readlink("/proc/self/exe"), "-threads", threads, "-no_init", "-exit",
                        os.path.join(os.path.dirname(os.path.abspath(__file__)), "held_check.tcl")],
                       env=check_env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(check.stdout[-2000:])
if check.returncode != 0 or not os.path.exists(check_report):
    sys.exit("held route: the check of the spliced database failed (exit %d)" % check.returncode)


# Markers as (type, layer, box in database units, net names). The report
# gives each marker's kind, sources and box in microns; a marker block that
# does not parse stops the stage.
def read_markers(path):
    with open(path) as report:
        text = report.read()
    blocks = [part for part in re.split(r"(?=violation type:)", text) if part.strip()]
    found = []
    units = main_block.getDbUnitsPerMicron()
    for part in blocks:
        kind = re.match(r"violation type:\s*(.*)", part)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", part)
        if kind is None or box is None:
            sys.exit("held route: unparsed marker in %s: %r" % (path, part[:200]))
        coordinates = [int(round(float(box.group(k)) * units)) for k in range(1, 5)]
        names = set(name.replace("\\", "") for name in re.findall(r"net:(\S+)", part))
        found.append((kind.group(1).strip(), box.group(5), coordinates, names))
    return found


markers = read_markers(check_report)
plain_route_nets = set(name.replace("\\", "") for name in route_nets)
ours = [marker for marker in markers if marker[3] & plain_route_nets]
print("held route: round %d, check of the spliced database: %d markers in the box, %d naming a routed net"
      % (round_number, len(markers), len(ours)))
for kind, layer_name, coordinates, names in ours:
    print("held route:   %s on %s at %s, nets %s" % (kind, layer_name, coordinates, " ".join(sorted(names))))
if ours:
    if last_round:
        sys.exit("held route: %d markers of the spliced database name routed nets after %d rounds (%s)"
                 % (len(ours), rounds, check_report))
    bloat = int(0.01 * main_block.getDbUnitsPerMicron())
    freed = set()
    restored = set()
    new_keepouts = []
    plain_released = set(name.replace("\\", "") for name in released)
    for kind, layer_name, coordinates, names in ours:
        held_names = set(filter(None, (releasable(name) for name in names - plain_route_nets)))
        if held_names:
            freed |= held_names
        elif restore and names & plain_route_nets <= plain_released:
            restored |= set(name for name in released if name.replace("\\", "") in names)
        else:
            new_keepouts.append((layer_name, coordinates[0] - bloat, coordinates[1] - bloat,
                                 coordinates[2] + bloat, coordinates[3] + bloat))
    # With HELD_RESTORE=1 a released neighbour that meets a net which may not
    # be released takes its start wiring back and stays held from then on; a
    # keep-out round that marker would block the neighbour's own place.
    if restored:
        with open(pinned_list, "w") as lines:
            lines.write("".join(name + "\n" for name in sorted(pinned | restored)))
        print("held route: %d released neighbours take their start wiring back: %s"
              % (len(restored), " ".join(sorted(restored))))
    with open(released_list, "w") as lines:
        lines.write("".join(name + "\n" for name in sorted((released | freed) - restored)))
    with open(keepout_list, "w") as lines:
        for keepout in [tuple(k) for k in keepouts] + new_keepouts:
            lines.write("%s %s %s %s %s\n" % keepout)
    os.remove(unchecked_db)
    print("held route: %d held nets released and %d keep-outs added for round %d"
          % (len(freed - restored), len(new_keepouts), round_number + 1))
    sys.stdout.flush()
    next_round()
os.replace(unchecked_db, out_db)
print("held route: %s written" % out_db)
