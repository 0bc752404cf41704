Second metal-only fix rmsc_metal2, built and signed off
=======================================================

Run clean_c13 adds the level ``rmsc_metal2``, a second fix in metal alone on
``rmsc_metal``: COMMIT reads busy while a STATUS clear or the automatic
transfer waits to start, and a transfer of STATUS clears alone no longer
loads the pending configuration (doc/eco.rst, Second metal-only fix). The
machine was new and the build cache empty. Every OpenROAD session ran at 8
threads unless stated.

Function
--------

Two faults showed on the ``rmsc_metal`` RTL with the new bench patch
(doc/verification.rst, Second metal-only fix rmsc_metal2)::

    status clear trial 0: COMMIT reads not busy on ring edge 29, the slot after the STATUS write
    after the idle ring reset: 0 of 2560 pixels of case frame 0 left the block

The first mend (the waiting clear in COMMIT's busy term, and
``hold_take_config`` gating the pending copy) cleared both, and a probe of
the bench then found COMMIT reading not busy for one slot between a STATUS
clear's transfer, sent while the pixel domain was in reset, and the
automatic transfer after it. The waiting automatic transfer joined the busy
term, and a trial of ``metal2_status_clear`` now fails without it::

    STATUS clear around a pixel reset, position 1: COMMIT reads busy on ring edge 17370, after it read not busy on edge 17369 (5 such reads)

``signoff run signoff/rmsc_metal2.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff/metal2_mutants``
at the content of commit a112f73 (after ``make metal2-src``):

==================== ====================================================
check                result
==================== ====================================================
lock, design         PASS
bench                PASS, 16 of 16 items
coverage             PASS, lines 813 of 813, branches 301 of 302
mutants              PASS, 30 of 30 (all), 19 of 20 (control; survivor 104)
==================== ====================================================

Rebuild from an empty folder
----------------------------

``make metal`` from an empty build folder (22:21 to 02:44 UTC, 4 hours 23
minutes), beside Verilator builds of the bench copies with up to four
threads:

=================== ========== ========
stage               time       peak
=================== ========== ========
route (``rmsc``)    3,181 s    26.4 GB
eco (``rmsc``)      2,454 s    27.4 GB
kit_route, eco      2,067 s    26.9 GB
kit_route, eco2     1,938 s    26.7 GB
kit_route, spare    1,944 s    27.3 GB
metal_route         354 s      5.2 GB
=================== ========== ========

``make check-fingerprint`` on the rebuilt ``rmsc_spare``::

    base_fingerprint: 532 groups of 197216 instances against signoff/rmsc_spare.fingerprint, 0 differences PASS

The edit procedures moved to ``eco/metal_procs.tcl`` before the build, and
the held route gained the fence and the union check below after it, so
``metal_route`` ran once more to the end: four rounds and 10 routed nets
as before, and a database equal to the first one (the finish stage's
content stamp held).

Edit and held route
-------------------

``metal2_edit`` took 10 spares from clusters c00, c01 and c10 and left 24
nets to route, among them ``~commit_waiting`` (``_000029_``, 53 um wide)
and the hold clock's leaf net, to which ``spare_c00_flop0`` was joined
26.4 um from its nearest sink. The edit's search for its registers and
gates, tried on this run's ``rmsc`` database before the spare level
existed, found the same gates (``_059659_/A1`` for the read,
``_108169_/B`` and ``_108254_/A2`` for the pending copy).

The held route then stopped three times:

1. Windows of 5 um: the router drew ``~commit_waiting`` 4.2 um beyond its
   pins, within 1 um of its window's edge, and the splice stopped.
2. Windows of 8 um: the same wire 8.5 um beyond its pins. A debug copy of
   the route that listed every such shape found 87, on ``_000029_``,
   ``_007034_`` and ``metal2_take_config``, along M2 up to y = 23 um.
   Those shapes lay inside other nets' windows, which the session holds, so
   the splice's check now takes the union of the windows, and
   ``HELD_FENCE=1`` blocks M2 to M4 outside that union.
3. With both: rounds 1 and 2 ended clean in their sessions, and their fresh
   checks found 9 and then 4 corner-spacing markers naming routed nets
   (10 neighbours released, 3 keep-outs). Round 3 ended with 2 violations
   (metal spacing and end-of-line keep-out on M2) between the released
   ``_003316_`` and the keep-out placed round its round-2 marker against
   the held ``net8351``, and no held net to release::

       held route: round 3, 2 routing violations
       held route: 2 violations, and no held signal net to release (build/rmsc_metal2/reports/metal2_route_drc.rpt)

Two mends followed. A released neighbour that a fresh check finds against
a net that may not be released now takes its start wiring back and stays
held (``HELD_RESTORE=1``, this level only), and the flag's next-state
inverter and OAI22 take the spares beside ``commit_waiting`` (cluster c01)
instead of those beside the flop, so ``~commit_waiting`` no longer runs to
c00. The route then converged in six rounds (755 s, peak 10.0 GB; 31 nets
drawn, 23 edited and 8 released neighbours). The metal level's route, run
again under the changed script, gave the same database.

The first sign-off of ``rmsc_metal2`` (``signoff run
signoff/rmsc_metal2.toml -j 8``) failed ``electrical`` at SS::

    fail slew/func/SS: 3 pins over; worst spare_c00_buf0/A 0.3377 ns (at most 0.32), spare_c01_inv1/A 0.3349 ns (at most 0.32)

The OAI22xp5 in c01 drove the wire to the buffer in c00 alone. Its hold at
FF was +60.5 ps there. Every other check that had ended by then passed,
``frozen`` among them (15 of 15, with one clock-tree change allowed under
``except``), and ``crossings`` with the flag named by its net
``u_config.hold_take_config_n``. The run was stopped, and the buffer now
sits beside the OAI22 in c01, so that the buffer drives the wire.

With the buffer in c01 the held route ran again (780 s, peak 10.0 GB):

===== ============================= ====================== ==========================
round markers naming routed nets    neighbours released     start wiring taken back
===== ============================= ====================== ==========================
1     8 (3 keep-outs added)         5
2     2                             2
3     1                                                    ``_003316_``
4     1                                                    ``_003385_``
5     1 (a keep-out added)
6     0
===== ============================= ====================== ==========================

It drew 28 nets, the 23 edited ones and 5 released neighbours.

Sign-off
--------

``signoff run signoff/rmsc_metal2.toml -j 8`` at the content of commit
6395afd passed every check but ``record``, and ``signoff run
signoff/rmsc_metal2.toml -j 12 --record`` then wrote the level's row of
runs/signoff.csv::

    SIGNOFF PASS rmsc_metal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================ =========================================
figure                       ``rmsc_metal2``
============================ =========================================
setup slack, SS              +16.314 ps
hold slack, FF               +5.184 ps
cells changed (goal)         0
nets rerouted                27
``frozen``                   15 of 15, one clock-tree change allowed
``equiv``, ``rtl``           6 of 6 each
power                        109.95 mW
static IR drop               7.997 mV (1.14%)
synthesis of the patched RTL 58,230 cells
============================ =========================================

Our scripts on the level (``make metal2-timing check-metal2
check-masks-metal2 check-fingerprint-metal2 reset-sim-metal2
scan-sim-metal2 clock-report-metal2 views-metal2``) passed:

- ``check-metal2``: 11 of 715 spares wired into logic, 704 left, no banned
  cell, SLVT 0.33%.
- ``check-masks-metal2``: M1 to M4 and V1 to V3 changed against
  ``rmsc_metal``; M5 to M9 and their vias unchanged.
- ``check-fingerprint-metal2``: 197,216 instances, 0 differences.
- ``scan-sim-metal2``: 16 chains, longest 454.
- ``clock-report-metal2``: all 20 targets met (pixel clock skew 62.9,
  58.7 and 57.7 ps at SS, TT and FF).
- ``reset-sim-metal2`` failed first on ``u_config.hold_take_config``,
  unknown after the power-up reset. The flag has no reset, like
  ``hold_config`` and ``hold_clear``, and the pending copy takes it only
  with the synchronised request, which is reset. It joined the script's
  list of held crossing data, and the simulation then passed on both metal
  levels.

CI (``.ci/run`` with an empty ``HOME``) passed in a clean clone at commit
7271014 in 816 s, the new level's bench among its runs.

Not run: the level's release run (``--release``) and those of the other
five configurations at the same commit, and one ``make signoff`` of the six
levels. The power stage of ``rmsc_metal2``
(``make power-metal2``) was still running its workload simulation when
this record was written.
