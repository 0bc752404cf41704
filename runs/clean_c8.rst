Clean-build run with the functional ECO
=======================================

Run clean_c8 builds and signs off three levels: the frozen database
``rmsc``, the kit-update ECO ``rmsc_eco`` on it, and the functional ECO
``rmsc_eco2`` on that (doc/eco.rst, Functional ECO). It ran on a new machine,
8 threads for every OpenROAD stage and ``CNN_CHANNELS`` = 3, in two steps on
one build folder that started empty:

- ``make eco-kit`` in the project's checkout at commit 84ce736, with the
  locked limits of ``rmsc_eco2`` copied in, built ``rmsc`` from synthesis to
  GDS and then ``rmsc_eco``, 3 hours 28 minutes from 20:49. Release 1.0's
  flow and scripts are unchanged since, and ``rtl/`` is locked.
- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone at commit
  46da0df, inside the project's folder so that ``lock`` is judged, found
  every stage of both levels up to date by the content of its inputs, built
  the patched copy, its synthesis and ``rmsc_eco2``, and judged all three
  levels with the command and our own checks. The ECO's four stages were
  first run by ``make eco2`` in the project's checkout at the same commit,
  and the clone found them up to date too. It took 1 hour 46 minutes, and
  build/signoff/failed was empty at the end.

Stages
------

Slack is the flow's own (OpenSTA, 5% OCV, the committed constraints), SS
setup on ``pix_clk`` and FF hold, in ps.

=============== ========= ========= ========= ==================================================
stage           time      SS setup  FF hold   notes
=============== ========= ========= ========= ==================================================
synthesis       92 s                          58,346 cells
placement       515 s
clock tree      357 s
global route    218 s
detailed route  3,012 s                       0 violations, peak 26.4 GB
ECO stage       1,890 s                       22 swaps, 16 new or resized cells, 32 nets changed
finished        285 s     +30.2     +4.4      SS hold +10.2
kit_eco         265 s     +15.5     +5.6      session figures
kit_route       1,832 s                       0 violations, peak 26.5 GB
kit_fix         185 s     +16.3     +5.2      no swap
eco2_edit       203 s     +16.3     +5.2      2 cells added, 7 nets changed
eco2 kit_route  1,736 s                       4 passes (257, 156, 155, 0), peak 26.7 GB
eco2 kit_fix    178 s     +14.7     +5.6      no swap
=============== ========= ========= ========= ==================================================

Every sign-off figure of ``rmsc`` and ``rmsc_eco`` equals run clean_c7's to
the last digit, and the layout pictures of both are byte for byte the same
as those committed from clean_c7.

Sign-off
--------

Each ``signoff run signoff/NAME.toml -j 8 --record`` came from ``make
signoff`` and ended::

    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rmsc_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

========================= ============ ============ ============
figure                    ``rmsc``     ``rmsc_eco`` ``rmsc_eco2``
========================= ============ ============ ============
setup, SS (ps)            +30.19       +16.32       +14.74
hold, FF (ps)             +4.44        +5.16        +5.57
cell area (um2)           8,182.9      8,181.3      8,181.5
power (mW)                109.48       109.95       109.95
cells changed             n/a          115          2
nets rerouted             n/a          593          106
cells moved               n/a          2            0
========================= ============ ============ ============

``rmsc_eco2``'s ``equiv`` compared the finished netlist with the patched
RTL's synthesis (58,185 cells), ``frozen`` kept ports, pins, pin order,
outline, placement and clock tree, and its bench ran release 1.0's eleven
runs and the ECO's five on the patched copy.

Own checks
----------

===================== ===================================== ===================================== =====================================
check                 ``rmsc``                              ``rmsc_eco``                          ``rmsc_eco2``
===================== ===================================== ===================================== =====================================
floorplan check       pass                                  n/a                                   n/a
scan shift            pass, 16 chains, longest 454          pass                                  pass
reset simulation      pass, 1,742 pixel and 431 ring edges  n/a (same RTL)                        pass, after the run (see below)
clock report          pass, skew 60.3 / 55.7 / 54.9 ps      pass, 62.7 / 58.5 / 57.5 ps           pass, 62.2 / 58.1 / 57.0 ps
ECO check             n/a                                   pass, 65,763 of 65,765 in place       pass, 65,788 of 65,788 in place
views                 written                               written                               written
===================== ===================================== ===================================== =====================================

Skew is the skew with the macros at SS, TT and FF, against 95, 70 and 60 ps.
The recorded run simulated the reset of release 1.0's RTL only. The same
four-state simulation of the patched copy (``make reset-sim-eco2``, added
to ``make signoff`` and the CI test after the run) passed on its own
afterwards, with 1,742 pixel and 431 ring edges checked.

Release
-------

With the record, runs/signoff.csv and the ECO's picture committed
(aff689b), the release bars ran on the three configurations in a clean clone
at that commit, 4 jobs each, side by side, each into a folder of its own
outside the build folder. All three judged ``record`` against the committed
figures and ended::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of the ``make signoff`` run above. Commit aff689b
is release 1.1. ``.ci/run`` passed at the same commit in a fresh clone with
an empty home folder and an empty build folder, in 18 minutes 44 seconds
while the three release runs shared the machine.

Open and unchecked
------------------

- The two steps above make one build folder, but not one command: the
  stages of ``rmsc`` and ``rmsc_eco`` were built by ``make eco-kit`` and
  reused by the recorded ``make signoff`` through their content stamps.
- ``rmsc_eco2``'s worst SS setup is 1.6 ps lower on the routed ECO than in
  its editing session, and the rewired net behind it was not traced.
- The flow's own finish stage still reports its drop on OpenSTA's default
  activity. The power stage on the bench's activity is given in
  power_activity.rst.
- The views were written and listed, not read back into a parent.
