Clean-build run with the spare-cell stage
=========================================

Run clean_c9 rebuilds the three released levels on a new machine, from a
build folder that started empty, and begins the two levels after release
1.1: the spare cells (``rmsc_spare``) and the metal-only fix
(``rmsc_metal``). Every OpenROAD stage ran at 8 threads with
``CNN_CHANNELS`` = 3.

- ``make eco2`` in the project's checkout at commit 8d6d94b, with the
  locked limits of the two new levels copied in, built ``rmsc``,
  ``rmsc_eco`` and ``rmsc_eco2`` from synthesis to GDS in 2 hours 45
  minutes from 09:01. The flow of the three levels is release 1.1's. The
  later commits of this run changed no stage command of those levels.
- ``make -k -j 2 judge-rmsc judge-eco judge-eco2 SIGNOFF_JOBS=4
  SIGNOFF_FLAGS=--record`` at commit 0c458f4 judged the three levels with
  the command and our own scripts, two at a time.

Stages
------

=============== ========= ==============================================
stage           time      notes
=============== ========= ==============================================
synthesis       80 s      58,346 cells
placement       409 s
clock tree      303 s
global route    180 s
detailed route  2,779 s   0 violations, peak 26.4 GB
ECO stage       1,763 s   peak 28.1 GB
finished        239 s
kit_eco         197 s
kit_route       1,430 s   0 violations, peak 26.7 GB
kit_fix         139 s
kit_finish      134 s
eco2 synthesis  75 s      run beside the detailed route
eco2_edit       155 s
kit_route       1,322 s   ``rmsc_eco2``, 0 violations, peak 26.8 GB
kit_fix         137 s
kit_finish      131 s
=============== ========= ==============================================

Sign-off
--------

All three levels ended SIGNOFF PASS, with every figure equal to run
clean_c8's (and so to release 1.1's) to the digit:

=========== ======== =========== ========== ======= ======== =====================
level       checks   SS setup    FF hold    power   IR drop  ECO figures
=========== ======== =========== ========== ======= ======== =====================
rmsc        28       +30.193 ps  +4.442 ps  109.48  1.14%
rmsc_eco    29       +16.323 ps  +5.160 ps  109.95  1.14%    115 cells, 593 nets
rmsc_eco2   29       +14.742 ps  +5.569 ps  109.95  1.14%    2 cells, 106 nets
=========== ======== =========== ========== ======= ======== =====================

runs/signoff.csv came out unchanged from ``--record``. Our own scripts
passed on all three levels, the power stages on the bench's activity
included, except ``power-eco``. That one failed because a ``make spare``
started by hand with ``ROUTE_LOCK=`` on its command line changed the
command of ``rmsc_eco``'s ``kit_route`` stage, which removed the stage's
stamp and began the route again. It was stopped, the stamp was written back
from the unchanged inputs (the routed database of 11:06 was never
overwritten), and ``make power-eco`` was run again on its own.

Spare cells
-----------

``spare_edit`` placed 55 clusters (825 cells, 110 tie nets) on the
``rmsc_eco2`` database in 25 s, the farthest cell 2.84 um from its grid
point. The route of the tie nets with every other net held did not work at
first:

- With the whole die in the scratch session, the router came down from 405
  markers to 88 in six passes and stayed there. Of the 88, 54 were shorts
  and 18 end-of-line keep-outs between a tie net and a held wire: the spares
  sit in former fill sites under other nets' M2 and M3 wires. The session
  grew to 36 GB, and the kernel stopped it beside the ECO's route.
- With windows 5 um round each tie net's pins (616,537 held shapes in 110
  windows, 39,979 cells left out), a round of 5 passes ended at 90
  markers, and releasing the 54 held signal nets that they named took the
  next round to 13 and a third (64 passes) to one short between two
  released nets. That third round was the last allowed, so the stage
  failed.
- With more rounds, the router's passes on stubborn tiles grew to 46 GB and
  the kernel stopped the session. Every round now runs 5 passes, with up to
  8 rounds.
- Rounds of 5 passes then diverged: 90, 13 and 41 markers after rounds 1 to
  4 with 54, 64 and 78 released neighbours, and 3,286 in the first pass of
  round 6 with 159. Each released net is routed again from its new global
  route and meets other held wires along the way, so releasing more nets
  does not converge.
- ``spare_edit`` now places each spare cell on its own, within 2 um of the
  cluster's point, where it covers no cell and the fewest signal wires on
  M1, M2 and their vias (``eco/wire_density.py``, bins of 0.5 um by one
  row). The farthest cell then lies 3.92 um from its point. The first pass
  of the route came down from 484 to 345 markers, but round 1 still ended
  at 87 (76 of them shorts with held wires), so the pins are not the only
  obstacle: the tie nets' own paths between the cells cross held M2 and M3
  wires.

The held route of the spare stage is therefore not solved. The next step
is to place each cluster as a compact group whose tie nets need no wire
over a held one (cells abutting their tie cell on one row, so that the
tie net runs on M1 and M2 inside the group), or, as the ECO notes of the
sign-off command allow, to fall back to the incremental route for this
level, which is not the metal-only one, and count the neighbours that it
moves.

``rmsc_spare`` and ``rmsc_metal`` are not built in this run at the time of
this record, so neither is signed off, and releases 1.2 and 1.3 are not
made. The edit scripts of both levels were tried on the placed database of
the same build: the spare stage placed its clusters and routed the tie nets
with no marker, and the metal edit found the response logic (one AND3 input
on ``~mem_req``, 47 response registers behind it), took the spare AND2 of
cluster c03 7.8 um away, and marked four nets for routing.

CI
--

``.ci/run`` in a fresh clone at commit 58c64d7, with an empty HOME and build
folder, passed in 13 minutes 32 seconds with its three groups side by side
(``make -j3 test``): the locks of all five configurations, the benches of
``rmsc_eco2``, ``rmsc_spare`` (the same bench) and ``rmsc_metal`` (16 items
each), the reset simulations of the three RTL versions, mutants and
coverage of release 1.0's bench, the flow through placement, the early
sign-off and the floorplan check. A later round of the spare stage's held
route (round 2 of the per-cell placement ended at 11 markers, round 3 began
at 1,060) ran beside it and was stopped.

