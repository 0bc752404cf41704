Spare cells and the metal-only fix: releases 1.2 and 1.3
=========================================================

Run clean_c10 builds the two levels after release 1.1 on the build folder
of run clean_c9, whose three released levels it reuses through their
content stamps, and signs all five levels off. Every OpenROAD stage ran at
8 threads with ``CNN_CHANNELS`` = 3.

- ``make spare`` in the project's checkout built ``rmsc_spare`` from the
  functional ECO's final database (commits 11cdcd5 and 4170484 hold its
  flow), and ``make metal`` built ``rmsc_metal`` from it (commit fb2dfac).
- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
  fb2dfac, inside the project's folder so that ``lock`` is judged, found
  every stage of the five levels up to date by content, except the metal
  level's last route, which ``make metal`` in the checkout was running
  under the route lock when the record started, and judged all five levels
  with the command and our own scripts. It ran from 19:19 to about 21:40; the metal level's route waited for the record's first sign-off runs to release the route lock, and the record's sign-off runs of the next two levels then waited for the route.

Stages
------

=============== ========= ==============================================
stage           time      notes
=============== ========= ==============================================
spare_edit      38 s      55 clusters, 825 cells, 110 tie nets
spare_groute    19 s      110 tie nets given guides
kit_route       1,876 s   ``rmsc_spare``: 821 markers after the first
                          pass, 0 after five; peak 26.8 GB
kit_fix         201 s     no swap needed
kit_finish      191 s
metal_edit      20 s      4 nets to route, 1 spare AND2 used
metal_route     47 s      held route, 0 markers in its session;
                          peak 2.6 GB
kit_route       3,110 s   ``rmsc_metal``: 136 markers after the first
                          pass, 0 after four; 28 minutes of it the
                          router's own, the rest waiting for the route
                          lock; peak 28.3 GB
kit_finish      173 s
=============== ========= ==============================================

The spare level's route moved neighbours: sign-off counts 504 nets whose
wires differ from ``rmsc_eco2``'s, 110 of them the tie nets. The first
build of the spare level left all 110 tie nets unrouted, since taking their
pins off and back onto the same net inside the incremental global route
marked nothing, and its spares' supply pins on no net, since the database's
global connection passes over do-not-touch cells; sign-off's ``grid``,
``parasitics``, ``lvs`` and ``routing`` found both. Both were mended before
the build recorded here (doc/eco.rst).

The metal level's first build failed sign-off's ``lvs`` and ``drc`` (24
empty patches at the origin) and ``routing`` (one corner-spacing marker on
M2); its second, with the patches copied, passed ``lvs`` and still had four
corner-spacing markers on M2 and M3 against held wires
(``signoff run signoff/rmsc_metal.toml --only routing,lvs``). The third
build, recorded here, mends them with the incremental detailed route.

The held route of the spare level's tie nets was tried once more with the
held nets' patches in the session (four rounds, 4 threads, beside the
record's first judges): 351 markers after its first pass and 95 after
the first round's six, 76 neighbours released, then 1,075 after the second
round's first pass, so it diverged like the attempts of run clean_c9. It
was stopped there.

Sign-off
--------

=========== ======== =========== ========== ======= ======== ==========================
level       verdict  SS setup    FF hold    power   IR drop  ECO figures
=========== ======== =========== ========== ======= ======== ==========================
rmsc        PASS 28  +30.193 ps  +4.442 ps  109.48  1.14%
rmsc_eco    PASS 29  +16.323 ps  +5.160 ps  109.95  1.14%    115 cells, 593 nets
rmsc_eco2   PASS 29  +14.742 ps  +5.569 ps  109.95  1.14%    2 cells, 106 nets
rmsc_spare  PASS 29  +16.314 ps  +5.184 ps  109.95  1.14%    825 cells added, 504 nets
rmsc_metal  FAIL     +14.724 ps  +5.571 ps  109.95  1.14%    0 cells, 78 nets
=========== ======== =========== ========== ======= ======== ==========================

The first three levels' figures equal run clean_c9's, and their rows of
runs/signoff.csv came out unchanged. ``rmsc_spare`` passed every check,
``frozen`` with the note that ``except`` allowed 55 clock-tree changes (the
spare flops), ``equiv`` against the functional ECO's synthesis, and its own
scripts passed: the fingerprint (written from this database, 0 differences),
the spare check (55 clusters of 13 spares and 1 or 2 tie cells, 1,595 tie
pins, every output open, worst cell 3.51 um from its point, no banned cell,
SLVT 0.33%), the ECO check (65,790 of 65,790 start cells in place), the
scan shift simulation, the clock report (every target met; skew 62.8, 58.6
and 57.6 ps at SS, TT and FF) and the power stages.

``rmsc_metal`` failed one item, ``frozen`` ``layer/M6``: the incremental
route after the held route moved the via stack of the clock root net
``clknet_0_u_gradient.s5_clk`` at (193.7, 50.8) um, some 60 um from the fix,
and its VIA56 there is gone. The router's own first pass on the spliced
database met 136 markers over the die, where sign-off's routing check had
found four, and it reworked those places too. Every other check passed,
``routing`` and ``lvs`` included. Our mask check lists M1 to M5 and V1 to
V5 as changed (142 to 343 polygons on M1 to V3, 99 on M4, 34 on V4, 12 on M5
and 1 on V5); it holds M6 to M9 and their vias, whose union of shapes is
unchanged, and passes, while sign-off's ``frozen`` compares the database's
via and wire objects and finds the removed via. The fingerprint check
passed on ``rmsc_metal`` (0 differences), the spare check found 1 spare
used and 714 left, and the reset simulation of the doubly patched RTL, the
scan shift simulation and the clock report (skew 62.2, 58.1 and 57.0 ps at
SS, TT and FF) passed. Its power stage on the bench's activity was still
running when this record was written (workload activity done in 1,565 s,
the CNN-off run under way), and build/signoff/failed then held only
``signoff rmsc_metal``. The level's timing against ``rmsc_spare``: SS setup
+16.3 to +14.7 ps, FF hold +5.2 to +5.6 ps (``make metal-timing``).

The row ``rmsc_metal:frozen:layer/M6`` stands in signoff/pending, so a later
``make signoff`` reads SIGNOFF OPEN for this level until it is mended: the
repair route is to be kept to the fix's windows, or the held route's
session made to see the corner-spacing rule against held wires.

Release
-------

At commit 06a2d7e, which adds ``rmsc_spare``'s row to runs/signoff.csv,
``signoff run signoff/NAME.toml --release`` ran in a clean clone for
``rmsc``, ``rmsc_eco``, ``rmsc_eco2`` and ``rmsc_spare``, 3 jobs each, each
into a folder of its own outside the build folder. All four judged
``record`` against the committed figures and ended::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit 06a2d7e is release 1.2. ``.ci/run`` was not run again at it.
Release 1.3 is not made, since ``rmsc_metal`` is not signed off.
