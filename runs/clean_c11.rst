Five levels from an empty build folder, and the metal-only fix's held route
===========================================================================

Run clean_c11 rebuilds all five levels on a new machine, from a build folder
that started empty, with the metal-only fix's route changed so that it
moves no wire outside the fix's nets and the neighbours that it releases,
and signs all five levels off. Every OpenROAD stage ran at 8 threads with
``CNN_CHANNELS`` = 3.

- ``make spare`` in a clean clone at commit 5a4369c, with the locked limits
  beside it, built ``rmsc``, ``rmsc_eco``, ``rmsc_eco2`` and ``rmsc_spare``
  from synthesis to GDS in 3 hours 25 minutes (22:32 to 01:57; the
  synthesis of ``rmsc``, 91 s, ran in a first start of the same command
  two minutes before, which was stopped to leave the sign-off runs out of
  the build, since a route waits for every running sign-off).
- ``make metal`` in the project's checkout built ``rmsc_metal`` on that
  folder with the new held route (commit b7860ef holds it): 7 minutes.
- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
  1599eba, inside the project's folder so that ``lock`` is judged, found
  every stage of the five levels up to date by content and judged all five
  with the command and our own scripts, from 02:25 to 05:30 (3 hours 5
  minutes, the power stages of the first four levels included), and
  exited 0 with build/signoff/failed empty.

So the five levels took two build commands and one judging command in one
session; ``make signoff`` alone from an empty folder would run the same
stages in the same order, with each level's sign-off beside the next
level's stages.

Stages
------

=============== ========= ==============================================
stage           time      notes
=============== ========= ==============================================
synthesis       91 s      ``rmsc``
floorplan       78 s
placement       449 s
clock tree      331 s
global route    231 s
detailed route  3,096 s   0 violations, peak 26.4 GB
ECO stage       1,820 s   peak 27.3 GB
finished        247 s
kit_eco         213 s     ``rmsc_eco``
kit_route       1,531 s   0 violations, peak 26.2 GB
kit_fix         148 s
kit_finish      138 s
eco2 synthesis  96 s      ``rmsc_eco2``'s reference
eco2_edit       179 s
kit_route       1,409 s   0 violations, peak 26.3 GB
kit_fix         149 s
kit_finish      139 s
spare_edit      33 s      ``rmsc_spare``: 55 clusters, 825 cells
spare_groute    19 s
kit_route       1,669 s   0 violations, peak 27.0 GB
kit_fix         167 s
kit_finish      165 s
metal synthesis 97 s      ``rmsc_metal``'s reference
metal_edit      18 s      4 nets to route, 1 spare AND2 used
metal_route     278 s     held route, 4 rounds; peak 5.2 GB
kit_finish      141 s
=============== ========= ==============================================

The rebuilt tape-out database matched the committed fingerprint of release
1.2 (``make check-fingerprint``: 197,216 instances in 532 groups, 0
differences).

The metal-only fix's held route
-------------------------------

The held route of run clean_c10 routed the fix's four nets with no marker
in its own session, where every other net is fixed special wiring, but
sign-off's routing check then found four corner-spacing markers on M2 and
M3 between the edited nets and held wires; the incremental route that
mended them reworked other places of the die and moved a clock root net's
via on M6. Each round of the held route now writes its spliced database
and checks it afresh in a session of its own (``eco/held_check.tcl``, the
router's checker over the box round the windows, every net an ordinary
routed net). The same four markers came back in round 1, which shows the
check failing on a bad database:

=============== ===== =========================================================
marker          layer nets
=============== ===== =========================================================
Corner Spacing  M3    ``_007047_`` and ``clknet_2_0__leaf_u_ring_client.pix_read_clk``
Corner Spacing  M3    ``_007047_`` and ``_015324_``
Corner Spacing  M3    ``metal_response_request`` and ``net7818``
Corner Spacing  M2    ``net8770`` and ``spare_c02_tie0_lo``
=============== ===== =========================================================

A first form of the loop made every such marker a keep-out 0.05 um round
it. Its round 2 had four markers in the held session, one a short between
the tie net ``spare_c02_tie0_lo`` and ``net8770``, three between the tie net
and the keep-out at its own pin; the router's own markers released
``net8770``, and round 3 still had the three against the keep-out, so the
stage stopped. The form that stands releases a held signal net named
beside a routed one when its wiring lies within the route's layers M2 to
M4, so that it is routed again beside the edited nets, and makes any other
marker (a clock net, or a net with wiring above M4) a keep-out 0.01 um
round the marker. It ended after four rounds:

===== ============ ========== ================ ==============================
round route nets   keep-outs  in-session marks check of the spliced database
===== ============ ========== ================ ==============================
1     4            0          0                4 markers naming a routed net
2     6            2          0                5
3     10           3          0                1
4     10           4          0                0 (37 in the box, all between
                                               held nets)
===== ============ ========== ================ ==============================

The six released neighbours are ``_003335_``, ``_003611_``, ``_009255_``,
``_015324_``, ``_021390_`` and ``net8770``. The 37 markers left in the box
name no routed net: they lie between held wires that the start database
already had, which sign-off's routing check passes (it leaves out the
checker's false markers at its tiles' edges). Our mask check lists M1 to M4
and V1 to V3 as changed (``make check-masks``: 8 to 382 polygons a layer),
and M5 to M9 with their vias unchanged.

Sign-off
--------

=========== ======== =========== ========== ======= ======== ==========================
level       verdict  SS setup    FF hold    power   IR drop  ECO figures
=========== ======== =========== ========== ======= ======== ==========================
rmsc        PASS 28  +30.193 ps  +4.442 ps  109.48  1.14%
rmsc_eco    PASS 29  +16.323 ps  +5.160 ps  109.95  1.14%    115 cells, 593 nets
rmsc_eco2   PASS 29  +14.742 ps  +5.569 ps  109.95  1.14%    2 cells, 106 nets
rmsc_spare  PASS 29  +16.314 ps  +5.184 ps  109.95  1.14%    825 cells added, 504 nets
rmsc_metal  PASS 29  +16.314 ps  +5.184 ps  109.95  1.14%    0 cells, 9 nets
=========== ======== =========== ========== ======= ======== ==========================

The first four levels' verdicts are the recorded ``make signoff``'s, with
figures equal to run clean_c10's; their rows of runs/signoff.csv came out
unchanged. That make judges ``rmsc_metal`` last, so its row
was recorded first by ``signoff run signoff/rmsc_metal.toml -j 6 --record``
in a second clean clone at commit 1599eba, on the same build folder:
SIGNOFF PASS with 29 checks. The make's own judgement of the level then
passed too (29 checks) and wrote the same row, and every own script of the
level passed: fingerprint (0 differences), spares (1 used, 714 left), masks,
timing, reset simulation, scan shift, clock report (skew 62.8, 58.6 and
57.6 ps at SS, TT and FF). With ``--record`` the ``record`` item is not applicable,
and the row changes from run clean_c10's failing build: nets rerouted 78 to
9, setup slack +14.724 to +16.314 ps, hold slack +5.571 to +5.184 ps, wire
length 556,153 to 556,146 um. A run of the same configuration in the
project's checkout beforehand had passed every check but ``record``, which
compared the 9 with the committed 78. ``frozen`` passed all 14 items, M6
among them, with no ``except`` beyond the spare flops'; ``routing`` 6 of 6
(0 router markers over the die); ``lvs`` 7 of 7; ``equiv`` against the
doubly patched RTL's synthesis. Slack per corner and mode equals ``rmsc_spare``'s: setup +16.3,
+246.1 and +363.3 ps in ``func`` at SS, TT and FF, hold +13.7, +10.6 and
+5.2 ps in both modes; clock skew 62.8 ps, clock-pin slew 36.9 ps,
and 9 nets whose wires differ from ``rmsc_spare``'s, where the held route
drew 10 (4 edited, 6 released). The one that sign-off found unchanged is
the released ``_021390_``, which the held route drew again with the same
wiring: ``scripts/def_net_diff.py`` on the final DEF files of
``rmsc_spare`` and ``rmsc_metal`` of this run, run afterwards, gives the
same connections and wiring for it, the same connections and new wiring
for the other five released nets, and new connections and wiring for the
four edited ones.

The metal level's power stages on the bench's activity (``make
power-metal``, with its views, ``make views-metal``) ran in the project's
checkout at the content of commit 1599eba while the record judged the
earlier levels, so that the record found them up to date: on the workload
(CNN on) 60.91 mW at SS with a worst ``VDD`` drop of 8.69 mV, on the CNN-off
run 50.87 mW and 8.66 mV; the activity simulations took 1,627 s and
1,538 s, the power runs 299 s and 277 s.

Release
-------

At commit d887fb8, which adds ``rmsc_metal``'s new row to runs/signoff.csv,
``signoff run signoff/NAME.toml --release`` ran in a clean clone for all
five configurations, each into a folder of its own outside the build
folder. Five at once with 2 jobs each beside the record's last judgement
ran out of memory: the kernel stopped the runs of ``rmsc_spare`` and
``rmsc_metal`` and one routing tile of ``rmsc`` (an ERROR item there). They
were run again with fewer beside each other. These ended::

    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

The runs for ``rmsc_metal`` and ``rmsc`` were run again in the next
session, in the same clean clone at commit d887fb8 on the same build
folder, two beside each other with 3 jobs each (06:33 to 07:18 UTC), and
ended::

    SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

So release 1.3 is commit d887fb8: every configuration passed its release
run there (the five runs' output is in runs/release_13.rst). CI (``.ci/run`` with an empty ``HOME``) passed at commit 1599eba
in 709 s.
