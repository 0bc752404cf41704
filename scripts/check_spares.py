import argparse
import math
import os
import re
import sys

import odb

# Run under openroad -python, which provides odb.
parser = argparse.ArgumentParser(description="Checks of a database's spare cells against its spare map")
parser.add_argument("--db", required=True, help="the database")
parser.add_argument("--map", required=True, help="the spare map written by the spare stage")
parser.add_argument("--banned", required=True, help="the kit update's banned-cell list")
parser.add_argument("--radius", type=float, default=5.0, help="um from a cell's centre to its cluster's grid point")
parser.add_argument("--slvt-max-pct", type=float, default=28.0)
parser.add_argument("--used", action="store_true", help="after a metal fix: report the spares wired into logic and check the rest")
args = parser.parse_args()

TIE = "TIELOx1_ASAP7_75t_L"
MIX = {
    "INVx2_ASAP7_75t_L": 2,
    "NAND2xp5_ASAP7_75t_L": 2,
    "NOR2xp33_ASAP7_75t_L": 2,
    "AND2x2_ASAP7_75t_L": 1,
    "OR2x2_ASAP7_75t_L": 1,
    "XOR2xp5_ASAP7_75t_L": 1,
    "AOI22xp5_ASAP7_75t_L": 1,
    "OAI22xp5_ASAP7_75t_L": 1,
    "BUFx4f_ASAP7_75t_L": 1,
    "SDFHx1_ASAP7_75t_L": 1,
}
NAME = re.compile(r"spare_c(\d{2})_([a-z][a-z0-9]*?)(\d+)$")
COLUMNS = ["cluster", "grid_x_um", "grid_y_um", "instance", "master", "x_um", "y_um", "orientation"]

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def verdict(item, passed, text):
    print(f"{item}: {text} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(item)


# READ
for path in (args.db, args.map, args.banned):
    if not os.path.isfile(path):
        sys.exit(f"error: {path} does not exist")
db = odb.dbDatabase.create()
if odb.read_db(db, args.db) is None or db.getChip() is None or db.getChip().getBlock() is None:
    sys.exit(f"error: cannot read {args.db}")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

banned = set(open(args.banned).read().split())
if not banned:
    sys.exit(f"error: {args.banned} lists no cell")

rows = []
with open(args.map) as spare_map:
    for number, line in enumerate(spare_map, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError
            row = dict(zip(COLUMNS, fields))
            row["cluster"] = int(re.fullmatch(r"c?(\d+)", row["cluster"]).group(1))
            for column in ("grid_x_um", "grid_y_um", "x_um", "y_um"):
                row[column] = float(row[column])
        except (ValueError, AttributeError):
            sys.exit(f"error: {args.map} line {number} cannot be parsed: {line.strip()}")
        row["line"] = number
        rows.append(row)
if not rows:
    sys.exit(f"error: {args.map} holds no spare")

# MAP AGAINST THE DATABASE
clusters = {}
grid = {}
for row in rows:
    name = row["instance"]
    found = NAME.match(name)
    if not found or int(found.group(1)) != row["cluster"]:
        fail(f"map line {row['line']}: {name} is not named spare_c{row['cluster']:02d}_<kind><k>")
    elif (found.group(2) == "tie") != (row["master"] == TIE):
        fail(f"map line {row['line']}: {name} is a {row['master']}, and only {TIE} cells are named tie")
    point = (row["grid_x_um"], row["grid_y_um"])
    if grid.setdefault(row["cluster"], point) != point:
        fail(f"map line {row['line']}: cluster {row['cluster']:02d} has a second grid point {point}")
    clusters.setdefault(row["cluster"], []).append(row)
    inst = block.findInst(name)
    if inst is None:
        fail(f"map line {row['line']}: {name} is not in the database")
        continue
    row["inst"] = inst
    x, y = inst.getLocation()
    place = (round(row["x_um"] * dbu), round(row["y_um"] * dbu))
    if inst.getMaster().getName() != row["master"]:
        fail(f"{name}: master {inst.getMaster().getName()}, map {row['master']}")
    if not inst.isPlaced() or (x, y) != place or inst.getOrient() != row["orientation"]:
        fail(f"{name}: at ({x / dbu:.3f}, {y / dbu:.3f}) {inst.getOrient()}"
             f"{'' if inst.isPlaced() else ' unplaced'}, map ({row['x_um']:.3f}, {row['y_um']:.3f}) {row['orientation']}")
mapped = {row["instance"] for row in rows}
if len(mapped) != len(rows):
    fail("the map lists an instance more than once")
strays = sorted(inst.getName() for inst in block.getInsts() if inst.getName().startswith("spare_") and inst.getName() not in mapped)
for name in strays:
    fail(f"{name} is in the database but not in the map")
spares = sum(1 for row in rows if row["master"] != TIE)
verdict("spare_map", not failures, f"{len(rows)} instances in {len(clusters)} clusters, {spares} spares and "
        f"{len(rows) - spares} tie cells, {len(strays)} unmapped spare instances")

# MIX AND DISTANCE
worst = 0.0
mix_failures = len(failures)
for cluster, members in sorted(clusters.items()):
    counts = {}
    for row in members:
        master = row["inst"].getMaster().getName() if "inst" in row else row["master"]
        counts[master] = counts.get(master, 0) + 1
    ties = counts.pop(TIE, 0)
    if counts != MIX or ties not in (1, 2):
        wrong = [f"{master} x{count}" for master, count in sorted(counts.items()) if MIX.get(master) != count]
        short = [f"{master} x{count} missing" for master, count in sorted(MIX.items()) if master not in counts]
        fail(f"cluster {cluster:02d}: {ties} tie cells, {', '.join(wrong + short) or 'mix as planned'}")
    for row in members:
        inst = row.get("inst")
        if inst is None:
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
        distance = math.dist(centre, grid[cluster])
        worst = max(worst, distance)
        if distance > args.radius:
            fail(f"{row['instance']}: centre {distance:.2f} um from the grid point of cluster {cluster:02d}")
verdict("spare_mix_place", len(failures) == mix_failures,
        f"mix of {sum(MIX.values())} spares and 1 or 2 tie cells per cluster, worst {worst:.2f} um from the grid point (at most {args.radius:g})")


# TIE RULES
# A spare input may sit only on a net that its own cluster's tie cells drive,
# and whose loads are spare inputs.
def tie_owner(net):
    if net is None or net.getBTerms():
        return None
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or drivers[0].getInst().getMaster().getName() != TIE:
        return None
    found = NAME.match(drivers[0].getInst().getName())
    return int(found.group(1)) if found else None


def signal_pins(inst, want_output):
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if (iterm.isOutputSignal() if want_output else iterm.isInputSignal()):
            yield iterm


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def output_loads(iterm):
    net = iterm.getNet()
    if net is None:
        return []
    return [pin_name(other) for other in net.getITerms() if other != iterm] + [bterm.getName() for bterm in net.getBTerms()]


def tie_faults(row):
    faults = []
    cluster = row["cluster"]
    for iterm in signal_pins(row["inst"], False):
        net = iterm.getNet()
        if tie_owner(net) != cluster:
            faults.append(f"{pin_name(iterm)} on {net.getName() if net else 'no net'}, not a tie net of cluster {cluster:02d}")
    for iterm in signal_pins(row["inst"], True):
        loads = output_loads(iterm)
        if loads:
            faults.append(f"{pin_name(iterm)} is connected to {', '.join(loads[:4])}{' ...' if len(loads) > 4 else ''}")
    return faults


def is_used(row):
    cluster = row["cluster"]
    for iterm in signal_pins(row["inst"], True):
        if output_loads(iterm):
            return True
    return any(tie_owner(iterm.getNet()) != cluster for iterm in signal_pins(row["inst"], False))


tie_failures = len(failures)
tie_pins = 0
used = {}
for cluster, members in sorted(clusters.items()):
    for row in members:
        inst = row.get("inst")
        if inst is None:
            continue
        if row["master"] == TIE:
            for iterm in signal_pins(inst, True):
                net = iterm.getNet()
                loads = [other for other in net.getITerms() if other != iterm] if net else []
                tie_pins += len(loads)
                if not loads:
                    fail(f"{pin_name(iterm)} drives nothing")
                for other in loads:
                    found = NAME.match(other.getInst().getName())
                    if found and int(found.group(1)) == cluster:
                        continue
                    if args.used:
                        print(f"note: tie net {net.getName()} of cluster {cluster:02d} also drives {pin_name(other)}")
                    else:
                        fail(f"tie net {net.getName()} of cluster {cluster:02d} drives {pin_name(other)}")
                if net and net.getBTerms():
                    fail(f"tie net {net.getName()} of cluster {cluster:02d} reaches port {net.getBTerms()[0].getName()}")
            continue
        if args.used and is_used(row):
            used.setdefault(cluster, []).append(row)
            continue
        for fault in tie_faults(row):
            fail(fault)
left = spares - sum(len(members) for members in used.values())
verdict("spare_ties", len(failures) == tie_failures,
        f"{tie_pins} pins on tie nets, every {'unused ' if args.used else ''}spare input on its own cluster's tie net and every output open")


# USED SPARES
# A used spare must drive something, and each of its inputs needs a driver.
# An input left on the tie net is allowed, since a fix may use a spare with
# a constant input.
def driven(net):
    if net is None:
        return False
    return any(iterm.isOutputSignal() for iterm in net.getITerms()) or any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms())


if args.used:
    used_failures = len(failures)
    for cluster, members in sorted(clusters.items()):
        taken = used.get(cluster, [])
        total = sum(1 for row in members if row["master"] != TIE)
        print(f"cluster {cluster:02d}: {len(taken)} used, {total - len(taken)} left")
        for row in taken:
            nets = sorted({iterm.getNet().getName() for iterm in row["inst"].getITerms()
                           if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND")})
            print(f"  used {row['instance']} ({row['master']}) on {', '.join(nets)}")
            if not any(output_loads(iterm) for iterm in signal_pins(row["inst"], True)):
                fail(f"{row['instance']} has inputs on logic nets but drives nothing")
            for iterm in signal_pins(row["inst"], False):
                if not driven(iterm.getNet()):
                    fail(f"{pin_name(iterm)} of used spare {row['instance']} is on an undriven net")
    verdict("spare_used", len(failures) == used_failures, f"{spares - left} of {spares} spares wired into logic, {left} left")

# BANNED CELLS
hits = {}
for inst in block.getInsts():
    if inst.getMaster().getName() in banned:
        hits[inst.getMaster().getName()] = hits.get(inst.getMaster().getName(), 0) + 1
text = ", ".join(f"{name} x{count}" for name, count in sorted(hits.items()))
verdict("banned_cells", not hits, f"{sum(hits.values())} banned instances in the database{': ' + text if text else ''}")

# SLVT SHARE
# Fill, decap and taps are left out, as in the ECO's own check.
flavours = {"L": 0, "R": 0, "SL": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    found = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
    if found and master.getType() == "CORE":
        flavours[found.group(1)] += 1
cells = sum(flavours.values())
slvt = 100.0 * flavours["SL"] / cells if cells else 100.0
verdict("slvt_share", cells > 0 and slvt <= args.slvt_max_pct,
        f"{flavours['SL']} of {cells} standard cells in SLVT ({slvt:.2f}%, at most {args.slvt_max_pct:.0f}%)")

print(f"check_spares: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
