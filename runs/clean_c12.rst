Release 1.3, one make signoff from an empty folder, and three traces
====================================================================

Run clean_c12 declares release 1.3, builds and judges all five levels with
one ``make signoff`` from an empty build folder, and traces three open
items of run clean_c11 on that run's databases (build folder of run
clean_c11, at the content of commit 1599eba). Every OpenROAD session ran
at 8 threads.

Release 1.3
-----------

The release runs of ``rmsc`` and ``rmsc_metal`` at commit d887fb8 were run
again, two beside each other with 3 jobs each (06:33 to 07:18 UTC): both
passed (``rmsc`` SIGNOFF PASS with 29 checks, ``rmsc_metal`` with 30). With
the three runs of run clean_c11 every configuration passed at that commit,
so release 1.3 is commit d887fb8 (runs/clean_c11.rst, Release; the five
runs' output is in runs/release_13.rst).

The net that sign-off found unchanged
-------------------------------------

The metal-only fix's held route drew 10 nets (4 edited, 6 released
neighbours) and sign-off counted 9 nets rerouted. ``scripts/def_net_diff.py``
on the final DEF files of ``rmsc_spare`` and ``rmsc_metal``::

    _000020_: connections differ, wiring differs
    _007047_: connections differ, wiring differs
    metal_response_request: connections differ, wiring differs
    spare_c02_tie0_lo: connections differ, wiring differs
    _003335_: connections same, wiring differs
    _003611_: connections same, wiring differs
    _009255_: connections same, wiring differs
    _015324_: connections same, wiring differs
    _021390_: connections same, wiring same
    net8770: connections same, wiring differs

The released ``_021390_`` was drawn again with the same wiring, so 9 nets
differ. The script exits 1 on a net that neither file holds (seen with a
made-up name).

The checker inside the held route's session
-------------------------------------------

``scripts/held_session_check.py`` runs round 1 of ``eco/held_route.py`` on
the metal edit (``build/rmsc_metal/5_metal_edit.def``, its 4 edited nets,
in a scratch folder) up to the end of its detailed route, then the
router's checker in the same session over the box round the windows, with
the held nets still special wiring (52 s, 2.7 GB)::

    held session check: router passes left 0 markers; the checker in the session found 0 in the box, 0 naming a routed net

Run clean_c11's fresh check of round 1's spliced database, over the same
box with the same shapes as ordinary wiring (build/rmsc_metal/reports/
metal_route_check_round1.rpt), found 22 markers, 4 of them naming a routed
net (the four corner-spacing markers of runs/clean_c11.rst). So the miss
is the checker's once the neighbours are special wiring, not the router's
passes; which of its rules passes over special wiring was not traced in
the router's source.

A fifth held route of the spare level's tie nets
------------------------------------------------

``eco/held_route.py`` as the metal level now runs it (markers in the
session release the held signal nets they name whose wiring lies within M2
to M4; a clean session's spliced database is checked afresh) ran on run
clean_c11's spare edit (``HELD_START_DB``, ``HELD_DEF`` and ``HELD_NETS``
from build/rmsc_spare, 110 tie nets, a scratch ``RESULTS_DIR``), from 06:46
to 07:43 UTC. Markers left in the session after each round's five passes:
95, 35, 47, 45, 31 and 28, with 50, 5, 9, 4, 5 and 1 neighbours released
(74 in all); no session ended clean, so the fresh check never ran. Of round
6's 28 markers, 23 were shorts between a tie net and a held net that may
not be released (a clock net or one with wiring above M4), and 12 lay at
cluster c12. Round 7's passes grew to 28.6 GB beside the flow's detailed
route below, and the kernel stopped the session (exit 137). The spare
level keeps the incremental route (doc/eco.rst, Spare cells;
signoff/pending, row ``spare_route_held``).

One make signoff from an empty build folder
-------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` started at 07:13 UTC in a clean
clone at commit c5dbfef, inside the project's folder so that ``lock`` is
judged, with the locked limits beside it and an empty build folder, as one
command. By 12:38 UTC (5 hours 25 minutes in) it had built all five levels
and the sign-off command had judged each:

=========== ==================================================================
level       verdict
=========== ==================================================================
rmsc        SIGNOFF PASS: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
rmsc_eco    SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
rmsc_eco2   SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
rmsc_spare  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
rmsc_metal  SIGNOFF PASS: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
=========== ==================================================================

With ``--record`` each run wrote its row of runs/signoff.csv, and the
clone's file equals the committed one (``git status`` clean), so every
figure of the five levels came out as in run clean_c11. build/signoff/failed
was empty at that time. The make then ran the spare level's power stages
and the metal level's own scripts and ended at 13:33:23 UTC with exit 0
and build/signoff/failed empty: 6 hours 20 minutes for the whole command.
The power stages of all five levels ran (workload / CNN-off run at SS, mW:
``rmsc`` 60.362 / 50.686, ``rmsc_eco`` 60.897 / 51.042, ``rmsc_eco2``
60.897 / 50.858, ``rmsc_spare`` and ``rmsc_metal`` 60.907 / 50.867; worst
``VDD`` drop 8.66 to 8.69 mV), equal to the figures of the README. So one
session of eight hours holds the whole command, but not within its first
six working hours when it starts late; it resumes from its content stamps
if stopped.

CI (``.ci/run`` with an empty ``HOME``) passed in a clean clone at commit
2a17159 from 12:47:53 to 12:58:32 UTC (639 s).

Stage times (with ``/usr/bin/time``; a route's time includes its wait for
the sign-off run beside it, which holds the route lock shared):

=================== ======== ===========================================
stage               time     notes
=================== ======== ===========================================
route               2,837 s  ``rmsc``, peak 26.5 GB
eco                 1,861 s  peak 28.1 GB
finish              276 s
kit_route           2,659 s  ``rmsc_eco``, peak 26.7 GB
kit_finish          172 s
kit_route           2,615 s  ``rmsc_eco2``, peak 26.4 GB
kit_finish          176 s
kit_route           2,400 s  ``rmsc_spare``, peak 26.6 GB
kit_finish          146 s
metal_route         265 s    ``rmsc_metal``, held route, peak 5.2 GB
kit_finish          153 s
=================== ======== ===========================================
