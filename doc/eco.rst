Kit-update ECO
==============

After the first sign-off the kit is updated. SLVT flip-flops and the
drive-1 AOI and OAI gates of three or more inputs are banned, and the wire
capacitance per unit length of M1 to M4 rises by 10%. We take the update as
an ECO on the signed-off database of ``rmsc`` and sign the result off as
``rmsc_eco`` (signoff/rmsc_eco.toml). The frozen design's RTL, constraints
and scripts stay as they are, so make still rebuilds the frozen database,
and the ECO needs no RTL change.

Flow
----

``make eco-kit`` builds the ECO into build/rmsc_eco/ from build/rmsc/,
which it only reads:

- ``eco/kit_update.py`` writes the updated extraction rules, layer RC and
  banned-cell list from the installed kit into build/kit_update/. It checks
  the list against the kit's cell names and prints the count (44 cells).
- ``kit_extract`` extracts the frozen database with the raised rules.
- ``kit_eco`` swaps every banned instance in place for its twin of the same
  function (an AOI or OAI gate for its xp5 twin in the same flavour, an SLVT
  flip-flop for its LVT twin), then repairs slew and capacitance, setup at
  SS (threshold voltage and size in place first, buffers only after), hold
  in the functional mode and hold in the shift mode, all on the raised
  parasitics. The slew repair uses no hold cell (HB*) as a repeater, and a
  pin that it leaves over the limit on a net that kept its frozen pins gets
  a buffer halfway along its wire. New and grown cells are legalised with
  every other cell locked, and the nets whose pins or cells changed lose
  their wires and get new guides from an incremental global route.
- ``kit_route`` routes those nets in detail, keeping every other wire, and
  places the fill.
- ``kit_fix`` extracts the routed ECO with the raised rules, times it, and
  mends what is left by threshold-voltage swaps alone (setup at SS, then the
  drivers of pins over a slew limit), which change no wire. It lists the
  swaps and fails if hold is then missed at SS or FF in either mode (seen
  to fail once, in a scratch copy whose bound was raised to +1,000 ps, on
  the clean_c6 ECO: exit 1, all four corner and mode pairs named; TT is
  judged by ``make eco-kit-timing`` and sign-off). The session times
  the nets that it changes with their pins' load alone, so this is the first
  timing of the ECO on its own wires.
- ``kit_finish`` makes those swaps on the routed database, writes the
  database, DEF, netlist, LEF and GDS, and extracts the result with the
  raised rules.

``make eco-kit-timing`` times the frozen database (raised extraction) and
the ECO database at SS, TT and FF in both modes, one corner and mode per
session. ``make check-eco`` runs our own checks: no banned cell in the ECO
netlist, at least 85% of the frozen standard cells at their frozen place,
every macro in its frozen place and orientation, and the SLVT share.

Changes on the clean_c5 database
--------------------------------

The ECO session ran on the signed-off database of run clean_c5 (commit
43fc9b7). The frozen database held 74 banned instances, all AOI and OAI
gates at drive 1, and no SLVT flip-flop.

============================================ =====================================
change                                       count
============================================ =====================================
banned gates to their xp5 twin, in place     74
cells sized up for setup                     3
threshold-voltage swaps for setup            8
buffers for slew and capacitance             12 in 9 nets
hold buffers                                 7 (functional mode; none needed in shift)
frozen cells moved or removed                0
new or grown cells legalised                 22
nets with changed pins or cells              293 (274 wires removed, the rest new)
============================================ =====================================

Worst slack in the ECO session at SS and FF, in ps, both corners loaded and
every net extracted with the raised rules. Changed nets have no wires in
the session and are timed with their pins' load alone, so setup is
repaired to a 15 ps margin.

====================================== ========= ======= ======== ========
step                                   SS setup  SS hold FF setup FF hold
====================================== ========= ======= ======== ========
frozen database, raised capacitance    -1.2      +11.7   +363.2   +3.8
banned cells swapped                   -1.2      +11.7   +363.2   +3.8
after slew and capacitance repair      -1.2      +11.7   +363.2   +3.8
after setup sizing                     +15.5     +11.7   +363.2   +3.8
after functional hold repair           +15.5     +11.7   +363.2   +5.1
shift mode, after its hold repair      +229.0    +11.7   +534.7   +5.1
====================================== ========= ======= ======== ========

The raised capacitance costs the frozen design 26.2 ps of SS setup (+24.95
ps in sign-off to -1.2 ps), more than the 19.4 ps of the trial on clean_c3
from which the frozen setup target was set. Three slew or capacitance
misses were left after the repair and were not examined. 

The detailed route of the 314 unrouted nets stopped after 4,835 s (peak
27.0 GB). Its first pass walked the whole die in 37 minutes and left 1,103
violations (shorts, end-of-line and spacing markers on M2 to M4), the next
two passes left 521 and 252, and the third stopped with DRT-1231::

    [ERROR DRT-1231] Pin u_cnn.s8_negated_activations\[18\]$_SDFF_PN0_/D does not have access point

The stage's retry, which removes the wires of the nets that the error names
and routes again, could not act at first: the Tcl error carries only the
message code, and the stage then looked the instance up by a name with its
escaped brackets undone, which the database does not hold. The stage now
keeps the router's printed output and looks the instance up by the name as
printed.

The second route (commit 6b54070) stopped with DRT-1231 on the same pin in
the same pass (1,103 and 252 violations after the first two passes),
removed the wires of that pin's net (``_010514_``) and routed again. That
route left 1,355 violations after its first pass and 252 after its second,
and the next 62 passes did not change the count: 34 metal-spacing markers on
M1, 185 on M2, and 33 end-of-line, short and recheck markers on M2 and M3.
It then stopped with ODB-0269 when it wrote its violation report, whose path
the stage had put inside braces, so that neither the report nor the
database was kept (8,534 s, peak 27.1 GB). The markers' places and nets are
therefore not known, and their cause was not found. The stage now writes
the report, gives violations that the router's own passes leave a second
round in which the nets that the report names lose their wires and are
routed again, and keeps an unclean database for analysis while failing.
The clean_c5 database was not taken further: the frozen design was rebuilt
as run clean_c6 (below), and the ECO went on from that.

Changes on the clean_c6 database
--------------------------------

The ECO ran on the signed-off database of run clean_c6 (commit e1241b0,
SIGNOFF PASS at +28.3 ps SS setup). The frozen database held the same 74
banned instances, all AOI and OAI gates at drive 1, and no SLVT flip-flop.

First attempt (flow of commit e1241b0). The session went as on clean_c5
(-0.1 ps of SS setup under the raised capacitance, +15.7 ps after sizing),
and the detailed route of the 309 changed nets ended clean this time:
1,123, 254, 234, 2, 1, 1 and 0 violations over seven passes, 2,468 s, peak
27.0 GB, with no DRT-1231. The finished ECO then read -15.3 ps of SS setup
and one pin over the slew limit, and its sign-off ended SIGNOFF FAIL with 27
checks passed and ``slack`` and ``electrical`` failed: setup -15.26 ps at SS
on the path from ``u_pix_reset.stable_n`` to the enable of
``u_cnn.u_word_low_gate``, and 324.6 to 328.1 ps of slew at the scan-enable
pin of ``u_gradient.u_s5_gate`` against 320 in every corner and mode.
``frozen`` (ports, pins, pin order, outline) and the goals passed (0.003% of
the frozen cells moved). Two causes were found in the session's log and the
paths:

- The slew repair took the hold cell HB1xp67 as its repeater (12 of its 14
  buffers). Two of them lie on the failing path and took 195 ps there once
  their wires were extracted; the session timed their new nets with their
  pins' load alone and saw +15.7 ps.
- The scan-enable pin sits at the far end of an unchanged 43-pin net that
  the raised capacitance took from 310.8 to 328.1 ps at FF. The repair left it, and
  its SLVT driver alone gained only 3 ps.

Second attempt (this flow). The slew repair no longer uses hold cells, a
pin that it leaves over the limit on an unchanged net gets a buffer halfway
along its wire, and the new ``kit_fix`` stage times the routed ECO on its
own extraction and may swap flavours before the finish.

============================================ =====================================
change                                       count
============================================ =====================================
banned gates to their xp5 twin, in place     74 (52 OAI21, 18 AOI21, 4 AOI211)
flip-flops sized up for setup                4 (SDFHx1 to SDFHx2)
threshold-voltage swaps for setup            8
buffers for slew and capacitance             14 BUFx2 in 10 nets, 1 BUFx4 halfway
hold buffers                                 0 (no hold miss in either mode)
frozen cells moved                           2 (grown flip-flops, 0.054 um each)
frozen cells removed                         0
new or grown cells legalised                 19
nets with changed pins or cells              288 (273 wires removed, the rest new)
swaps after the route (``kit_fix``)          0
============================================ =====================================

Worst slack in ps, from the stage logs, both corners loaded: the session
on the frozen wires with the raised extraction (changed nets without
wires), then the routed ECO on its own extraction.

====================================== ========= ======= ======== ========
step                                   SS setup  SS hold FF setup FF hold
====================================== ========= ======= ======== ========
frozen database, raised capacitance    -0.1      +13.2   +377.5   +6.2
after slew and capacitance repair      -0.1      +13.2   +377.5   +6.2
after setup sizing                     +15.7     +13.2   +377.5   +6.2
shift mode, after its hold repair      +205.6    +13.2   +517.9   +6.2
routed ECO, extracted (``kit_fix``)    +15.2     +13.1   +377.2   +6.0
====================================== ========= ======= ======== ========

The raised capacitance costs the frozen design 28.4 ps of SS setup (+28.3
ps in sign-off to -0.1 ps), against the specification's frozen setup target
of +25 ps. Three slew or capacitance misses that the session still counted
lay on nets that it had changed and timed without wires; the routed ECO has
none. The route of the 311 nets took 1,869 s at a peak of 26.4 GB, over the
same seven-pass pattern (1,203, 257, 241, 2, 1, 1, 0).

``make eco-kit-timing`` timed the frozen database on the raised extraction
(before) and the ECO database on its own extraction (after), one corner and
mode per session, in ps:

===== ====== ================== ================= ===========
mode  corner setup before/after hold before/after slew misses
===== ====== ================== ================= ===========
func  SS     -0.1 / +15.2       +13.2 / +13.1     3 / 0
func  TT     +259.4 / +258.9    +10.4 / +10.2     1 / 0
func  FF     +377.5 / +377.2    +6.2 / +6.0       1 / 0
shift SS     +203.0 / +209.1    +13.2 / +13.1     3 / 0
shift TT     +406.1 / +410.0    +10.4 / +10.2     1 / 0
shift FF     +520.2 / +517.9    +6.2 / +6.0       1 / 0
===== ====== ================== ================= ===========

No capacitance miss before or after; the worst register clock-pin slew at
TT is 39.0 ps before and after (limit 60).

Sign-off of the ECO
-------------------

The finished ECO database is pictured in runs/rmsc_eco_final.png.

``make signoff-eco SIGNOFF_FLAGS=--record`` (signoff 1.6d, 8 jobs) on this
ECO database, in the project's own checkout, ended::

    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8196.7 wire_length_um=5.5495e+05 power_mw=109.89 period_ns=1 setup_slack_ns=0.015242 hold_slack_ns=0.005972 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 moved_cells_pct=0.0030272 eco_cells_changed=103 eco_nets_rerouted=561
    SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's setup and hold equal the ``kit_fix`` and ``eco-kit-timing``
figures above to 0.1 ps in every corner and mode (SS setup +15.24 ps, FF
hold +5.97 ps). ``frozen`` found no change to ports, pins, pin order or
outline; sign-off counts 15 cells added, 86 resized (the 78 of the table
and the 8 flavour swaps), 2 moved and none removed, and 561 nets whose
wires differ from the frozen database, against the 288 whose pins changed:
the router also moved wires of neighbouring nets. No pin is over a slew or
capacitance limit (worst slew 287.7 ps at SS), static drop reads 1.14% at
109.9 mW, and the drc deck passed on 90 of the 450 windows with 40,545
markers in rules that stock blocks break too not judged.

Our own checks on the ECO database: ``make check-eco`` passed (no banned
cell in the netlist, 65,978 of 65,980 standard cells at their frozen place,
every macro in its frozen place and orientation, SLVT 0.35%), and the scan
shift simulation passed (16 chains, longest 454). The clock report
(``make clock-report-eco``) misses the skew with the macros as the frozen
database does (104.9, 75.9 and 67.6 ps at SS, TT and FF against 95, 70 and
60), with every other clock target met. The ECO made no edit on the clock
tree; the raised capacitance made its arrivals at SS up to 7.5 ps later
(registers 306.4 to 371.2 ps against 300.2 to 363.7 ps frozen).

``make views-eco`` wrote the ECO's hand-off views into
build/rmsc_eco/views/ (GDS, LEF, netlist, Liberty and SPEF for SS, TT and
FF, each corner in a session of its own, the SDC of each mode and the scan
chains). They are not committed, and they were listed, not read back into a
parent.

Changes on the clean_c7 database
--------------------------------

The ECO of release 1.0 ran on the signed-off database of run clean_c7
(commit 742a60f, SIGNOFF PASS at +30.2 ps SS setup), within the same ``make
signoff`` and with the ECO scripts of the second attempt above. The frozen
database held 74 banned instances, all AOI and OAI gates at drive 1, and no
SLVT flip-flop.

============================================ =====================================
change                                       count
============================================ =====================================
banned gates to their xp5 twin, in place     74 (52 OAI21, 18 AOI21, 4 AOI211)
cells sized up for setup                     8 (6 SDFHx1 to x2, 1 SDFHx2 to x3, 1 INVx1 to x2)
threshold-voltage swaps for setup            8
buffers for slew and capacitance             22 BUFx2 in 17 nets, 1 BUFx4 halfway
hold buffers                                 0 (no hold miss in either mode)
frozen cells moved                           2 (grown flip-flops)
frozen cells removed                         0
new or grown cells legalised                 31
nets with changed pins or cells              318 (295 wires removed, the rest new)
swaps after the route (``kit_fix``)          0
============================================ =====================================

Worst slack in ps, from the stage logs, both corners loaded:

====================================== ========= ======= ======== ========
step                                   SS setup  SS hold FF setup FF hold
====================================== ========= ======= ======== ========
frozen database, raised capacitance    +2.7      +13.2   +364.1   +5.6
after slew and capacitance repair      +2.7      +13.2   +364.1   +5.6
after setup sizing                     +15.5     +13.2   +364.1   +5.6
shift mode, after its hold repair      +215.7    +13.2   +534.1   +5.6
routed ECO, extracted (``kit_fix``)    +16.3     +13.6   +363.1   +5.2
====================================== ========= ======= ======== ========

The raised capacitance costs the frozen design 27.5 ps of SS setup (+30.2
ps in sign-off to +2.7 ps), so the frozen setup target of +25 ps alone
would not have kept the update's timing positive before repair. The route
of the changed nets ended clean after five passes (1,597, 277, 246, 1 and 0
violations), 1,639 s for the stage at a peak of 27.1 GB.

``make eco-kit-timing``, one corner and mode per session, in ps:

===== ====== ================== ================= ===========
mode  corner setup before/after hold before/after slew misses
===== ====== ================== ================= ===========
func  SS     +2.7 / +16.3       +13.2 / +13.6     7 / 0
func  TT     +246.8 / +245.9    +10.1 / +10.5     1 / 0
func  FF     +364.1 / +363.1    +5.6 / +5.2       1 / 0
shift SS     +218.7 / +216.8    +13.2 / +13.6     7 / 0
shift TT     +419.3 / +421.4    +10.1 / +10.5     1 / 0
shift FF     +530.9 / +532.8    +5.6 / +5.2       1 / 0
===== ====== ================== ================= ===========

No capacitance miss before or after. ``make signoff`` then ran the command
on the ECO database (``signoff run signoff/rmsc_eco.toml -j 8 --record``)::

    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8181.3 wire_length_um=5.5489e+05 power_mw=109.95 period_ns=1 setup_slack_ns=0.016323 hold_slack_ns=0.00516 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 moved_cells_pct=0.0030367 eco_cells_changed=115 eco_nets_rerouted=593
    SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Sign-off's setup and hold equal the figures above (SS setup +16.32 ps, FF
hold +5.16 ps, in both modes). ``frozen`` found no change to ports, pins,
pin order or outline, 0.003% of the frozen cells moved, and sign-off counts
115 cells changed and 593 nets whose wires differ. No pin is over a slew or
capacitance limit (worst slew 286.9 ps at SS), and static drop reads 1.14%
at 109.9 mW.

Our own checks passed: ``make check-eco`` (no banned cell, 65,763 of 65,765
standard cells at their frozen place, every macro in its frozen place and
orientation, SLVT 0.33%), the scan shift simulation (16 chains, longest
454) and the clock report, which meets every target at every corner (skew
with the macros 62.7, 58.5 and 57.5 ps at SS, TT and FF against 95, 70 and
60; latest register 357.1, 281.3 and 240.3 ps against 390, 300 and 255;
clock-pin slew 37.0 ps at TT). The ECO made no edit on the clock tree, and
the raised capacitance made the arrivals at SS up to 7.3 ps later. ``make
views-eco`` wrote the views into build/rmsc_eco/views/; they are not
committed and were not read back into a parent.

Functional ECO: weight memory idle in CNN-off frames
----------------------------------------------------

Release 1.0 reads both weight macros for every formed pixel, also in a
CNN-off frame, where the word is unused. We change this as a functional ECO
on the signed-off ``rmsc_eco`` database and sign the result off as
``rmsc_eco2`` (signoff/rmsc_eco2.toml). The kit update stays in force: no
banned cell, and M1 to M4 capacitance raised by 10% in every extraction.
rtl/ and tb/ stay as released. The change is the patch
``eco/rmsc_eco2_rtl.patch`` (in ``rmsc_cnn``, the weight chip enable and the
grant's block term take ``s3_valid & s3_cnn_enable`` in place of
``s3_valid``), and ``eco/rmsc_eco2_bench.patch`` adds the bench runs. ``make
eco2-src`` applies both to a copy in build/rmsc_eco2/src, and ``make
eco2-synth`` synthesises the patched RTL with the unchanged synthesis script
into build/rmsc_eco2/synth/, which is sign-off's reference for equivalence.

``make eco2`` builds the ECO into build/rmsc_eco2/ from build/rmsc_eco/,
which it only reads:

- ``eco2_edit`` (``eco/eco2_edit.tcl``) reads the start database with its
  own extraction, finds the ``s3_valid`` and ``s3_cnn_enable`` registers, and
  follows the ``s3_valid`` net through its buffers to the gates that read it.
  A gate whose fan-out reaches only the weight macros, the grant register and
  the ring client moves to the qualified net, and a gate that also feeds
  other registers is cloned, the clone taking the qualified net and the
  weight-side loads. Both registers drive their nets from QN, so the
  qualified net is an OR2 of the two inverted outputs. New cells are
  legalised into free sites with every start cell locked. Setup would be
  repaired by threshold-voltage swaps and buffers only, and hold by buffers,
  in both modes. The stage stops if a start cell moved, changed outline or
  was removed.
- ``kit_route``, ``kit_fix`` and ``kit_finish`` then run as for the kit
  update: the changed nets are routed in detail, the routed ECO is extracted
  with the raised rules and mended by threshold-voltage swaps only, and the
  finished database, netlist, LEF, GDS and SPEF are written.

``make eco2-timing`` times ``rmsc_eco`` (before) and the routed and extracted
``rmsc_eco2`` (after) at SS, TT and FF in both modes, one corner and mode per
session. ``make check-eco2`` runs the kit update's checks with every start
cell required in place.

The edit's logic was tried first on the placed database of the same build
(build/rmsc/3_place.odb). There the weight-side loads sat on two nets of the
``s3_valid`` buffer tree, so the gate reads the register's own net, and
synthesis had shared one NAND2 (``s3_valid | ~pix_rst_n``) between the grant
and the enable of the stage-4 window clock gate, which the stage clones.
Sign-off's ``equiv`` then passed on the edited placed database against the
patched synthesis, and failed on the unedited one, so the check sees the
change.

Changes in run clean_c8
~~~~~~~~~~~~~~~~~~~~~~~

The ECO ran on the ``rmsc_eco`` database of run clean_c8 (runs/clean_c8.rst),
which equals clean_c7's in every sign-off figure.

============================================ =====================================
change                                       count
============================================ =====================================
cells added                                  2 (``eco2_pixel_read``, OR2x2 LVT;
                                             ``eco2_clone_0``, NAND2x1p5 SLVT, the
                                             clone of ``_086604_``)
cells removed, resized or moved              0
threshold-voltage swaps                      0 (in the edit and in ``kit_fix``)
hold and setup buffers                       0 (no miss in either mode)
pins moved to the new nets                   2 (``_107780_/A``, a NAND2 of the
                                             chip enable, and ``_086605_/C``, an
                                             OR3 of the grant)
nets with changed pins                       7 (5 wires removed, 2 new nets)
nets whose wires differ (sign-off)           106
============================================ =====================================

The clone keeps the master of the gate that it copies, which is SLVT, so the
SLVT share stays at 0.33%. Worst slack in the editing session, in ps, both
corners loaded, then the routed ECO on its own extraction:

====================================== ======== ======== ======== ========
step                                   SS setup SS hold  FF setup FF hold
====================================== ======== ======== ======== ========
start database (``rmsc_eco``)          +16.3    +13.6    +363.1   +5.2
after the edit                         +16.3    +13.6    +363.1   +5.2
shift mode, after its hold repair      +216.8   +13.6    +532.8   +5.2
routed ECO, extracted (``kit_fix``)    +14.7    +13.0    +363.7   +5.6
====================================== ======== ======== ======== ========

The edit reached none of the worst paths, so nothing was repaired. On the
finished database the paths through the two new gates have +98.1 ps of setup
at SS (to a weight macro's write data, through the grant) and +200.5 ps of
hold. The route of the changed nets rewired 106 nets, against the 7 whose
pins changed, and the worst SS setup read 1.6 ps lower on the routed ECO
than in the session. Which rewired net caused that was not traced. The route
ended clean after four passes (257, 156, 155 and 0
violations), 1,736 s at a peak of 26.7 GB, as long as the kit update's route
of 318 nets, because the router's first pass walks the whole die.

``make eco2-timing``, one corner and mode per session, ``rmsc_eco`` before
and the routed and extracted ``rmsc_eco2`` after, in ps:

====== ====== ================== ================= ===========
mode   corner setup before/after hold before/after slew misses
====== ====== ================== ================= ===========
func   SS     +16.3 / +14.7      +13.6 / +13.0     0 / 0
func   TT     +245.9 / +246.4    +10.5 / +10.1     0 / 0
func   FF     +363.1 / +363.7    +5.2 / +5.6       0 / 0
shift  SS     +216.8 / +216.8    +13.6 / +13.0     0 / 0
shift  TT     +421.4 / +421.4    +10.5 / +10.1     0 / 0
shift  FF     +532.8 / +532.8    +5.2 / +5.6       0 / 0
====== ====== ================== ================= ===========

Sign-off of ``rmsc_eco2`` (``signoff run signoff/rmsc_eco2.toml -j 8
--record`` in run clean_c8) ended SIGNOFF PASS with 29 checks passed. Its
setup and hold equal the table (SS setup +14.74 ps, FF hold +5.57 ps).
``frozen`` found no change to ports, pins, pin order, outline, placement or
clock tree, and sign-off counts 2 cells changed, none moved, and 106 nets
whose wires differ. ``equiv`` proved the finished netlist equal to the
patched RTL's synthesis (58,185 cells), and the bench passed with the five
runs of the ECO. Sign-off's power figure, 109.95 mW, equals that of
``rmsc_eco``, because its workload keeps the CNN on and each macro counts
at its fixed figure. The saving in CNN-off frames is estimated in
runs/power_activity.rst.

Our own checks passed: ``make check-eco2`` (no banned cell, 65,788 of 65,788
start cells at their place, every macro in its place and orientation, SLVT
0.33%), the scan shift simulation, and the clock report. ``make views-eco2``
wrote the views into build/rmsc_eco2/views/. They are not committed and
were not read back into a parent.

Spare cells: the tape-out database
----------------------------------

Releases 1.0 and 1.1 hold no spare cell, so once the block has taped out no
fix could be made in metal alone. We add spare clusters to the signed-off
``rmsc_eco2`` database by ECO and sign the result off as ``rmsc_spare``
(signoff/rmsc_spare.toml), the tape-out database of release 1.2. The
function is that of ``rmsc_eco2``, so its bench, its patched RTL's
synthesis and its macro models serve, and the kit update stays in force.

``make spare`` builds it into build/rmsc_spare/ from build/rmsc_eco2/, which
it only reads:

- ``spare_edit`` (``eco/spare_edit.tcl``) takes the fill out and lays a grid
  of points every 20 um over the core. A point on a macro moves to the
  middle of the channel beside it when that lies within half a pitch, which
  gives the channels between the line-buffer macro pairs a column of their
  own. A point takes a cluster when at least 20 standard cells lie within
  5 um of it, so the empty south-west and the macros get none. Each cluster
  holds 2 INVx2, 2 NAND2xp5, 2 NOR2xp33, AND2x2, OR2x2, XOR2xp5, AOI22xp5,
  OAI22xp5, BUFx4f and SDFHx1, all LVT, and two TIELOx1. The first tie cell
  takes the gates' inputs and the second those of the buffer, the inverters
  and the flop (clock, scan enable and scan input included), 14 or 15 pins
  each. Outputs stay open. Each cell goes, within 2 um of its point, where
  it covers no cell and the fewest signal wires on M1, M2 and their vias
  (``eco/wire_density.py``), and is legalised into free sites with every
  start cell locked. It must lie within 5 um of its point, and is then
  fixed and marked do-not-touch. The stage writes the spare map
  (build/rmsc_spare/spare_map.tsv: cluster, grid point, instance, master,
  place and orientation), a hand-off view.
- ``spare_groute`` (``eco/spare_groute.tcl``) gives the tie nets guides by
  an incremental global route. Each tie net is made anew under its own
  name between the route's start and end, since taking its pins off and
  back onto the same net marked nothing (0 of 110 nets got guides in the
  first trial, and the detailed route then left all 110 open). The stage
  stops unless every tie net has guides and every other net its wiring.
- ``kit_route`` (``eco/kit_route.tcl``), the incremental detailed route of
  the earlier ECOs, routes the tie nets and keeps every other wire unless
  the router's own search moves it; markers left after its passes would
  take their nets' wires off for a second round. The router moves
  neighbours where a spare cell's pins or obstructions meet a wire that ran
  over the former fill sites, and sign-off counts every net whose wires
  differ. The stage then fills the rows again.
- ``kit_fix`` and ``kit_finish`` then run as for the earlier ECOs:
  extraction with the raised rules, threshold-voltage swaps only if timing
  needs them, and the finished database, netlist, LEF, GDS and SPEF.

``make spare-timing`` times ``rmsc_eco2`` (before) and the routed and
extracted ``rmsc_spare`` (after) at SS, TT and FF in both modes. ``make
check-spare`` runs our spare check (cluster mix, ties, open outputs,
distance to the grid point, banned cells, SLVT share) and the ECO check with
every start cell in place. ``make check-fingerprint`` compares the rebuilt
database with the committed fingerprint of the release's base layers
(signoff/rmsc_spare.fingerprint, written by ``scripts/base_fingerprint.py``
from the release 1.2 database): every instance's master, place and
orientation, fill and taps included, hashed row by row.

The plan was a route of the tie nets alone with every other net's wiring
held (``eco/held_route.py``: a scratch session from the DEF, every other
net as special wiring, the routed nets spliced back). Three attempts did
not end clean, and the incremental route stands in (signoff/pending, row
``spare_route_held``):

1. The whole die in the session: the router came down from 405 markers to
   88 in six passes and stayed there, since tie pins of cells placed into
   former fill sites sat under other nets' M2 and M3 wires (54 shorts, 18
   end-of-line keep-outs), and the session grew to 36 GB and then ran out
   of memory on its stubborn-tile passes.
2. Windows 5 um round the tie nets (about 7 GB) and rounds of five passes
   that release the held neighbours named by the markers: 90, 13, 41, then
   3,286 markers, so releasing more neighbours diverged; the best round
   left one short between two released neighbours (run clean_c9).
3. Each spare placed where it covers the fewest M1 and M2 signal wires
   (``eco/wire_density.py``): 345 markers after the first round's passes
   instead of 484, 87 after the next (76 shorts), then 11, then 1,060.

The three attempts left the held nets' router patches out of the session,
which the metal-only fix's route showed (below). Once more with the patches
held (run clean_c10): 95 markers after the first round and 1,075 after the
second round's first pass, so that fault was not the cause.

A fifth attempt ran the metal-only fix's held route as it now stands (a
marker in the session releases the held signal nets that it names whose
wiring lies within M2 to M4; a clean session's spliced database is then
checked afresh) on run clean_c11's spare edit, in a scratch folder after
that run (``RESULTS_DIR`` there, ``HELD_START_DB``, ``HELD_DEF`` and
``HELD_NETS`` from build/rmsc_spare, 8 threads). No round's session ended
clean, so the fresh check never ran:

===== ================== ======================== =====================
round markers in session held nets released after special-wired windows
===== ================== ======================== =====================
1     95                 50                       110
2     35                 5                        160
3     47                 9                        165
4     45                 4                        174
5     31                 5                        178
6     28                 1                        183
===== ================== ======================== =====================

Of round 6's 28 markers, 23 were shorts (M2 and M3 mostly) between a tie
net and a held net that may not be released (a clock net or one with
wiring above M4), and 12 lay at cluster c12. Round 7's passes grew to
28.6 GB and the kernel stopped the session, which ran beside a detailed
route of the flow. So releasing neighbours did not converge for the tie
nets either: the tie pins under wires that stay held need those wires
moved, which only the incremental route does.

The spare cells lie in former fill sites, under wires that the start
database ran over those sites, so a route that may not move those wires
has no room for the tie pins' access. A held route serves where the
edited pins already have access: the metal-only fix's four nets routed
clean in the first round (below).

Changes and timing in run clean_c10 (runs/clean_c10.rst), from sign-off's
figures on ``rmsc_spare`` and ``make spare-timing``:

============================================ =====================
change                                       count
============================================ =====================
clusters                                     55
cells added (13 spares and 2 tie cells each) 825
start cells moved, removed or resized        0
tie nets routed                              110 (1,595 spare pins)
nets whose wires differ (sign-off)           504 (394 neighbours)
threshold-voltage swaps (``kit_fix``)        0
farthest spare from its grid point           3.51 um (centre)
============================================ =====================

====== ====== ================== ================= ===========
mode   corner setup before/after hold before/after slew misses
====== ====== ================== ================= ===========
func   SS     +14.7 / +16.3      +13.0 / +13.7     0 / 0
func   TT     +246.4 / +246.1    +10.1 / +10.6     0 / 0
func   FF     +363.7 / +363.3    +5.6 / +5.2       0 / 0
shift  SS     +216.8 / +218.6    +13.0 / +13.7     0 / 0
shift  TT     +421.4 / +420.7    +10.1 / +10.6     0 / 0
shift  FF     +532.8 / +532.3    +5.6 / +5.2       0 / 0
====== ====== ================== ================= ===========

Slack is in ps, before on ``rmsc_eco2``'s final database, after on the
routed and extracted ``rmsc_spare``, both with the raised parasitics. The
route's first pass met 821 markers, where spare cells' pins and
obstructions meet wires that ran over the former fill sites; the router
moved 394 neighbours and ended clean in five passes, so the second round
did not run. Sign-off (``signoff run signoff/rmsc_spare.toml -j 6``)
passed every check but ``record``, which needs the recorded run: SS setup
+16.31 ps, FF hold +5.18 ps, 109.95 mW, 1.14% drop, ``frozen`` unchanged
but for the 55 spare flops' clock pins under ``except``.

Metal-only fix: read response after the handshake
-------------------------------------------------

A memory read's response could leave the ring client before its handshake
with the pixel side had ended, so an access in the next ring cycle was
answered retry while MEMORY already read 0. The fix,
``eco/rmsc_metal_rtl.patch`` applied after the ``rmsc_eco2`` patches, makes
the response wait for the synchronised acknowledge to fall
(``response_ready = read_pending & ~mem_req & ~mem_ack_ring``). We make it
on the signed-off tape-out database in metal alone and sign the result off
as ``rmsc_metal`` (signoff/rmsc_metal.toml), release 1.3. ``make
metal-src`` builds the doubly patched copy in build/rmsc_metal/src, and
``make metal-synth`` synthesises it as sign-off's reference for
equivalence.

``make metal`` builds the fix into build/rmsc_metal/ from build/rmsc_spare/,
which it only reads:

- ``metal_edit`` (``eco/metal_edit.tcl``) finds the ``mem_req`` and
  ``mem_ack_ring`` registers and follows the request's net through its
  repeaters to the gates that read it. A gate whose fan-out reaches only
  the read's pending flag and the outgoing slot's registers is the response
  logic, and its input moves to a new net. The other readers keep
  ``mem_req``: the request synchroniser, the read lane's clock gate, the
  request's own next state, the write's pending flag and the scan chain.
  Both registers drive their nets from QN, so the new net is
  ``~mem_req & ~mem_ack_ring`` from the nearest free spare AND2 (an OR2 and
  a spare inverter serve the other polarities). The spare's inputs leave
  their tie net. No cell is added, removed, moved or swapped, and the stage
  stops if any instance's master, place or orientation changed. It writes
  the spares used and the nets to route (build/rmsc_metal/metal_changes.txt).
- ``metal_route`` routes the edited nets alone with the held route
  (``eco/held_route.py``), with every other net held as special wiring and
  the route kept to M2 to M4. Two faults of the held route showed at
  sign-off of the first build and were mended: the router's patches of the
  held nets were left out of the session, and the splice wrote the edited
  nets' patches as empty shapes at the origin (24, found by ``lvs`` and
  ``drc`` as database shapes missing from the GDS). The splice now copies
  each patch's offsets and compares patches too
  (runs/own_checks_spare.rst).
- The router's checker in the held session does not report every rule
  between the routed nets and the held wires: the four nets routed with no
  marker in their session, and sign-off's routing check then found four
  corner-spacing markers on M2 and M3 against held ones. The miss lies in
  the checker with the neighbours as special wiring, not in the router's
  passes: ``scripts/held_session_check.py`` runs round 1 of the held route
  on run clean_c11's metal edit and then the router's checker in that same
  session over the same box, which found 0 markers, where the checker on
  the spliced database (the same shapes, every net ordinary) found 22, 4
  of them naming a routed net (run clean_c12). Which rule of the checker
  passes over special wiring was not traced in its source. From run
  clean_c11 on, each round of the held route therefore checks its spliced database
  afresh in a session of its own (``eco/held_check.tcl``: the router's
  checker over the box round the windows, with every net an ordinary routed
  net, as sign-off runs it). A marker between a routed net and a held
  signal net whose wiring lies within M2 to M4 releases that net, which the
  next round routes again beside the edited ones; any other such marker
  (a clock net, or a net with wiring above M4) becomes a routing keep-out
  on its layer round the marker for the next round. Clock and supply nets
  are never drawn again, and nothing above M4 is. Markers between held nets
  alone are the start database's, and sign-off judges them. The incremental
  route that followed the held route in run clean_c10 is gone from the
  level.
- ``kit_finish`` writes the database, views, GDS and SPEF with no
  threshold-voltage swap. There is no repair stage, since a swap would
  change the base layers.

Changes and timing in run clean_c11 (runs/clean_c11.rst), from the held
route with the fresh check of each round (four rounds, 278 s) and
sign-off:

============================================ =====================
change                                       count
============================================ =====================
spares used                                  1 AND2 (714 left)
cells added, removed, resized or moved       0
nets routed by the held route                10 (4 edited, 6 released)
keep-outs round markers on clock nets or     4
nets with wiring above M4
nets whose wires differ (sign-off)           9 (the released ``_021390_``
                                             was drawn again with the same
                                             wiring)
masks changed (``make check-masks``)         M1 to M4, V1 to V3
============================================ =====================

====== ====== ================== ================= ===========
mode   corner setup before/after hold before/after slew misses
====== ====== ================== ================= ===========
func   SS     +16.3 / +16.3      +13.7 / +13.7     0 / 0
func   TT     +246.1 / +246.1    +10.6 / +10.6     0 / 0
func   FF     +363.3 / +363.3    +5.2 / +5.2       0 / 0
shift  SS     +218.6 / +218.5    +13.7 / +13.7     0 / 0
====== ====== ================== ================= ===========

Slack in ps, before on ``rmsc_spare`` and after on ``rmsc_metal``, from
``make metal-timing`` in run clean_c11 (build/rmsc_metal/metal_timing.txt,
which also holds the shift rows at TT and FF: setup +420.7 / +420.6 and
+532.3 / +532.3, hold as in ``func``); sign-off's slack on ``rmsc_metal``
gives the same figures. The fix's paths are not among the worst, so no
slack moved by more than 0.1 ps.
In run clean_c10 the incremental route that then followed the held route
met 136 markers over the die in its first pass, where sign-off had found
four, and reworked those places: 78 nets differed, M1 to M5 and V1 to V5
changed, and the via stack of a clock root net some 60 um from the fix lost
its VIA56, so sign-off's ``frozen`` failed on M6. That route is gone from
the level.

``make metal-timing`` times ``rmsc_spare`` (before) and ``rmsc_metal``
(after). ``make check-fingerprint-metal`` holds the fix to the release's
base-layer fingerprint, ``make check-metal`` lists the spares used and left
and checks the ties of those left, and ``make check-masks`` lists the metal
and via layers whose shapes differ between the two GDS files, the masks that
the fix needs. It fails when a base layer or a layer that the configuration
holds (M6 to M9) differs.

Second metal-only fix: configuration transfer
---------------------------------------------

Two faults of the configuration transfer were found in every level up to
``rmsc_metal``. COMMIT read not busy while a STATUS clear waited for its
transfer, so software that cleared STATUS and polled COMMIT once could read
the old error again. And every transfer loaded the committed copy into the
pixel side's pending copy, so after a ring-domain reset alone, which returns
the committed copy to its defaults, a STATUS clear moved the next frame to
the default configuration. The fix, ``eco/rmsc_metal2_rtl.patch`` applied
after the ``rmsc_eco2`` and ``rmsc_metal`` patches, adds the waiting clear
and the waiting automatic transfer to COMMIT's busy term, and sends a flag
with each transfer, ``hold_take_config``, loaded with the hold register and
set when the transfer carries a COMMIT or is the automatic one. The pixel
side loads the pending copy and sets its valid flag on a transfer with the
flag set, and on any transfer while its valid flag is low, since the held
copy is then the committed copy that the automatic transfer would bring. A
transfer of STATUS clears alone still clears STATUS. We
make the fix in metal alone on the signed-off ``rmsc_metal`` database and
sign the result off as ``rmsc_metal2`` (signoff/rmsc_metal2.toml). ``make
metal2-src`` builds the triply patched copy in build/rmsc_metal2/src, and
``make metal2-synth`` synthesises it as sign-off's reference for
equivalence.

``make metal2`` builds the fix into build/rmsc_metal2/ from
build/rmsc_metal/, which it only reads:

- ``metal2_edit`` (``eco/metal2_edit.tcl``) finds the registers of the fix
  by name, each driving its net from QN, and the gates that the fix changes
  by what they reach. The one input through which ``commit_waiting``
  reaches the read data now takes ``~(commit_waiting | automatic_transfer)
  & (clear_waiting == 0)``. The spare flop nearest a sink of the hold
  register's gated clock joins that sink's net and holds the flag, whose
  next state ``commit_waiting | (pix_ready_ring & ~cfg_valid_ring)`` comes
  from a spare inverter and OAI22 beside ``commit_waiting``, through a
  spare buffer beside them that drives the wire to the flop. The gated clock reaches the flop some 30 ps
  after the ring clock reaches ``commit_waiting``, and ``hold_clear``, timed
  the same way, meets hold at FF by +32.8 ps on run clean_c13's ``rmsc``
  only through a hold buffer of 38 ps in its path, so the flag's path takes
  the spare buffer. Its scan
  enable and scan input stay tied low, so it is on no scan chain. The NAND2
  output ``~capture`` reaches the sticky errors, the pending copy's clock gate and its valid
  flag. The last two inputs take ``~capture | (~hold_take_config &
  cfg_pend_valid)`` from a spare AND2 and OR2 beside them, the AND2 reading
  ``cfg_pend_valid`` from the inverter that the netlist has on the
  register's QN. No cell is added, removed, moved or swapped, and the stage
  stops if any instance's master, place or orientation changed, or if the
  netlist's structure differs from what it expects. The procedures that it
  shares with ``metal_edit`` are in ``eco/metal_procs.tcl``.
- ``metal2_route`` is the held route of the first fix with its fresh check
  of each round (``eco/held_route.py``, ``eco/held_check.tcl``), on the
  edited nets of this fix, the hold clock's leaf net among them. These nets
  span up to 53 um, and with the first fix's windows of 5 um the router
  took ``~commit_waiting`` along M2 beyond its pins, where the session held
  no wire. Here the windows are 8 um wide and fenced (``HELD_FENCE=1``:
  routing blockages on M2 to M4 outside the union of the windows, each
  shrunk by 1 um). The splice accepts a shape that lies inside that union,
  whichever net's window holds it, since every held shape that touches a
  window is in the session. A released neighbour that a fresh check finds
  against a net that may not be released takes its start wiring back and
  stays held from then on (``HELD_RESTORE=1``), since a keep-out round
  that marker blocked the neighbour's own place.
- ``kit_finish`` writes the database, views, GDS and SPEF with no
  threshold-voltage swap.


Changes and timing in run clean_c14 (runs/clean_c14.rst), from the held
route (six rounds, 688 s) and sign-off (``signoff run
signoff/rmsc_metal2.toml -j 8 --record``):

============================================ =====================
change                                       count
============================================ =====================
spares used                                  11 from clusters c00, c01
                                             and c10 (703 left)
cells added, removed, resized or moved       0
nets routed by the held route                29 (25 edited, 4
                                             released)
released neighbours given back their start   2 (``_003316_``,
wiring                                       ``_003385_``)
nets whose wires differ (sign-off)           28
clock-tree changes (sign-off ``frozen``)     1, the spare flop under
                                             ``except``
masks changed (``make check-masks-metal2``)  M1 to M4, V1 to V3
============================================ =====================

====== ====== ================== ================= ===========
mode   corner setup before/after hold before/after slew misses
====== ====== ================== ================= ===========
func   SS     +16.3 / +16.3      +13.7 / +13.7     0 / 0
func   TT     +246.1 / +246.1    +10.6 / +10.7     0 / 0
func   FF     +363.3 / +363.3    +5.2 / +5.2       0 / 0
shift  SS     +218.5 / +218.6    +13.7 / +13.7     0 / 0
====== ====== ================== ================= ===========

Slack in ps, before on ``rmsc_metal`` and after on ``rmsc_metal2``, from
``make metal2-timing`` (build/rmsc_metal2/metal2_timing.txt, which also
holds the shift rows at TT and FF: +420.7 and +532.3 ps of setup after).
The fix's paths are not among the worst. The buffer sits beside the OAI22
because the OAI22 alone drove the wire to the flop's cluster at 338 ps of
slew at SS, over the limit of 320 ps in sign-off's ``electrical``.
