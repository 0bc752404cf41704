First sign-off run
==================

``signoff run signoff/rmsc.toml -j 6`` ran on the finished database of
final_c3.rst (build/rmsc/6_final.odb and 6_final.gds), with the RTL of commit
2d4a7fb. It was started by hand, not through ``make signoff``, because make
would have rebuilt every stage (final_c3.rst says why), so this is not yet the
run from a clean checkout that the plan asks for.

============ ====== ==========================================================
check        result notes
============ ====== ==========================================================
lock         PASS
design       PASS
bench        PASS   15 of 15 items
coverage     PASS
rtl          PASS   6 of 6
goals        PASS
mutants      PASS   survivors 3 and 34 (ring client map request), 104 (a
                    stage-4 gate's reset term, seen by our reset simulation)
gatesim      PASS   22 of 22
size         PASS
structure    PASS
equiv        PASS   scan_en and test_mode at 0
crossings    PASS   7 of 7
placement    PASS
macros       PASS   15 of 15
grid         PASS
routing      PASS   no router marker, open or short
power        PASS   macro power from the specification's figures (estimate)
ir           PASS   fed over the 14 M9 pin shapes of each rail
drc          PASS   87 of 435 windows; 45,557 markers in 15 rules that
                    stock blocks break too, not judged
lvs          PASS   metal and vias traced to the cells' pins; no device
                    extraction on ASAP7
corners      PASS
parasitics   PASS
clocks       PASS   16 of 16
sdc          PASS
constrained  PASS
exceptions   FAIL   four crossing exceptions of the shift constraints
                    matched no path (fixed, see below)
slack        FAIL   setup and hold, see below
electrical   FAIL   51 pins over the 320 ps slew limit
antenna      N/A    the kit has no antenna rules
frozen       N/A    the configuration freezes nothing
rebuilt      N/A    no view is listed
levels       N/A    no hardened block
faults       N/A    no project fault listed
record       ERROR  no row in runs/signoff.csv yet
============ ====== ==========================================================

The run took 48 minutes and ended::

    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=57028 die_area_um2=42044 core_area_um2=41109 cell_area_um2=7899.6 wire_length_um=4.8886e+05 power_mw=107.19 period_ns=1 setup_slack_ns=-2.5381 hold_slack_ns=-0.025151
    SIGNOFF FAIL rmsc (not signed off): 25 passed; failed: slack, electrical, exceptions, record; not applicable: frozen, antenna, rebuilt, levels, faults

rtl (the final netlist against the RTL) and goals passed as well. record
failed because runs/signoff.csv has no row yet: the run was made without
``--record``. The setup slack figure of -2.54 ns is the shift-mode miss that
the constraints caused, described below.

Slack
-----

Lines from the run::

    fail setup/func/SS: -0.025111 ns ... 1 of 15714 endpoints miss
    fail hold/func/TT: -0.003262 ns ... 3 of 15638 endpoints miss
    fail hold/func/FF: -0.007214 ns (at least 0), pix_in_data[7] to u_frame_control.s1_data[7] ... 10 of 15638 endpoints miss
    fail setup/shift/SS: -2.5381 ns (at least 0), scan_in[14] to u_config.hold_config[2]/SI; 16 of 15727 endpoints miss
    fail output_setup/shift/SS: -2.2668 ns ... to scan_out[1]; 16 of 80 endpoints miss
    fail hold/shift/SS: -0.021818 ns (at least 0), scan_in[15] to u_ring_client.g_weight_lane[7].lane_data[30]/SI

The shift-mode setup misses came from the constraints, not the layout. Each
scan port had input and output delays against both clocks, so a port whose
chain runs on the ring clock was also timed as a crossing from the pixel
clock and held to the 1 ns crossing bound. The shift constraints now read the
chain list that the stitch writes and give each scan port its own chain's
clock alone. A run of slack, sdc, constrained and exceptions with the new
constraints (``--only slack,sdc,constrained,exceptions``) removed every shift setup miss and passed
exceptions, constrained and sdc. What remains is 25 ps of setup at SS on one
endpoint and hold misses of 3 to 25 ps at the ports and scan inputs, which
the ECO on the routed database is to repair, together with the 51 slew
violations. These stand in signoff/pending.
