"""Diagnostic: the router's checker inside the held route's own session.

Runs round 1 of eco/held_route.py (same environment variables: the scratch
session from the DEF, the held nets as special wiring, the route of the
edited nets) up to the end of its detailed route, and then runs the
router's checker (drt::check_drc) in that same session over the box round
the windows, with the held nets still special. Comparing its markers with
those of eco/held_check.tcl on the spliced database (every net an ordinary
routed net) shows whether the rule is missed by the router's own passes or
by the checker once the neighbours are special wiring.

    env RESULTS_DIR=... THREADS=8 HELD_START_DB=... HELD_DEF=... \\
        HELD_NETS=... HELD_OUT=... HELD_LABEL=... \\
        openroad -threads 8 -python -exit scripts/held_session_check.py

Writes reports/LABEL_session_check.rpt under RESULTS_DIR and prints each
marker that names a routed net. Exits 1 if the route script's cut point is
not found or the checker writes no report.
"""
import os
import re
import sys

here = os.path.dirname(os.path.abspath(__file__))
route_script = os.path.join(here, "..", "eco", "held_route.py")
cut = 'violations = int(tcl("detailed_route_num_drvs"))\n'
with open(route_script) as source:
    text = source.read()
if text.count(cut) != 1:
    sys.exit("held session check: the cut point is not found once in " + route_script)
os.environ["HELD_ROUND"] = "1"
scope = {"__file__": route_script, "__name__": "held_route"}
exec(compile(text[:text.index(cut) + len(cut)], route_script, "exec"), scope)

windows = scope["windows"]
box = (min(w[0] for w in windows.values()), min(w[1] for w in windows.values()),
       max(w[2] for w in windows.values()), max(w[3] for w in windows.values()))
report = os.path.join(scope["results_dir"], "reports", scope["log_name"] + "_session_check.rpt")
if os.path.exists(report):
    os.remove(report)
scope["tcl"]("drt::check_drc -box {%s} -output_file %s" % (" ".join(str(v) for v in box), report))
if not os.path.exists(report):
    sys.exit("held session check: the checker wrote no report " + report)
with open(report) as lines:
    blocks = [part for part in re.split(r"(?=violation type:)", lines.read()) if part.strip()]
routed = set(name.replace("\\", "") for name in scope["route_nets"])
ours = []
for part in blocks:
    names = set(name.replace("\\", "") for name in re.findall(r"net:(\S+)", part))
    if names & routed:
        ours.append(" ".join(part.split()))
print("held session check: router passes left %d markers; the checker in the session found %d in the box, %d naming a routed net"
      % (scope["violations"], len(blocks), len(ours)))
for marker in ours:
    print("  " + marker)
