Second metal-only fix rmsc_metal2, mended at the pixel-domain reset
===================================================================

Run clean_c14 mends ``rmsc_metal2`` in place, on the build folder of run
clean_c13, which the machine kept. Every OpenROAD session ran at 8 threads.

Cause
-----

In the first version of the level the pixel side took the held
configuration only from a transfer with ``hold_take_config`` set. A STATUS
clear whose transfer started before the ring side saw the pixel domain
leave reset, or while it still saw the old configuration as valid, carried
the flag at 0. The pixel side took that transfer without the configuration,
and the automatic transfer could start only after it had ended, so a pixel
domain reset alone held no configuration until F + 23 to F + 26 (F being
its first accepted edge), against the interface's 15 cycles. A ``sof`` on
F + 16 was discarded. Every level up to ``rmsc_metal`` loads the committed
copy on every transfer and formed that frame.

The mend: the pixel side also takes the held copy from any transfer while
its valid flag is low (``capture & (hold_take_config | ~cfg_pend_valid)``).
The held copy is then the committed copy that the automatic transfer would
bring, and a clear after a ring-domain reset alone still changes nothing,
since the pixel domain holds its configuration then.

Function
--------

The new bench run ``metal2_reset_clear`` (doc/verification.rst, Second
metal-only fix rmsc_metal2) resets the pixel domain alone five times and
sends a ``wide`` frame with its ``sof`` on F + 16 after each. On the copy of
clean_c13 it fails three of the five shapes, the clear before the fall,
during the reset and on the last ring edge before F::

    STATUS clear 1.4 ns before a 9 ns pixel reset: frame with its sof on F + 16 (pixel edge 7861) not formed, 0 of 2560 pixels left the block; the committed copy must be held from F + 15
    STATUS clear 28 ns into a 32 ns pixel reset: frame with its sof on F + 16 (pixel edge 11084) not formed, 0 of 2560 pixels left the block; the committed copy must be held from F + 15
    STATUS clear on the last ring edge before F: frame with its sof on F + 16 (pixel edge 14307) not formed, 0 of 2560 pixels left the block; the committed copy must be held from F + 15

With the mend all 12 entries pass. The clear on the first ring edge after
F passes on every copy, because in the zero-delay bench the clear's
transfer and the automatic one start on the same edge. The result held at
seven ring periods from 3.979 to 4.021 ns and with seeds 1, 2, 3 and 7.

The mend took away the case that had shown why COMMIT's busy term holds
the waiting automatic transfer: a clear's transfer that reaches a pixel
domain without a configuration now brings it, so no automatic transfer
follows in ``metal2_status_clear``. A copy of the mended RTL without that
term passed all 12 entries. A sweep of write phases, reset lengths of one
to six pixel cycles and five ring periods (444 points each, on a probe
build outside the bench) found the term to matter only where a one-cycle
pixel reset cuts a transfer just after the ring side has dropped its
request, unseen by any ring edge. ``metal2_reset_clear`` gained four such
trials, two COMMITs and two STATUS clears, and the copy without the term
now fails them::

    COMMIT cut by a one-cycle pixel reset, trial 0: COMMIT reads busy on ring edge 30423, after it read not busy on edge 30422 (5 such reads)

With the mend, and on the copy of run clean_c13, the cut trials pass; on
the ``rmsc_metal`` copy the last entry stops on the watchdog after 40
errors. All 12 entries take 3.4 s of simulation on the mended copy.

Edit and held route
-------------------

``make metal2`` (16 minutes) synthesised the new copy (58,328 cells in our
synthesis report) and ran the three stages on ``rmsc_metal``'s database.
``metal2_edit`` (24 s) took one more spare than before, ``spare_c10_and0``,
2.0 um from the pending copy's gates, and drove the OR2's second input from
it. It reads ``cfg_pend_valid`` from the inverter on the register's QN::

    metal2: cfg_pend_valid on cfg_pend_valid
    metal2: spare spare_c10_and0 (AND2x2_ASAP7_75t_L), 2.0 um from its loads
    metal2: 11 spares, 25 nets to route

The held route converged in six rounds (688 s, peak 10.0 GB) and drew 29
nets, the 25 edited ones and 4 released neighbours:

===== ============================= ====================== ==========================
round markers naming routed nets    neighbours released     start wiring taken back
===== ============================= ====================== ==========================
1     8 (3 keep-outs added)         5
2     1                             1
3     1                                                    ``_003385_``
4     1                                                    ``_003316_``
5     1 (a keep-out added)
6     0
===== ============================= ====================== ==========================

``kit_finish`` took 166 s. The layout picture is runs/rmsc_metal2_final.png.

Sign-off
--------

A first full run (``signoff run signoff/rmsc_metal2.toml -j 8``, before the
new run joined the design file) passed every check but ``record``, whose
recorded row still held 27 rerouted nets. ``signoff run
signoff/rmsc_metal2.toml -j 8 --record`` at commit 151e63d with the new run
in the design file then passed and rewrote the level's row, and the same
command at commit ac71f2e, with the cut trials in the bench, passed again::

    SIGNOFF PASS rmsc_metal2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

============================ ================== ==================
figure                       clean_c13          clean_c14
============================ ================== ==================
setup slack, SS              +16.314 ps         +16.314 ps
hold slack, FF               +5.184 ps          +5.184 ps
cells changed (goal)         0                  0
nets rerouted                27                 28
spares wired in (level)      10                 11
``frozen``                   15 of 15           15 of 15
``equiv``, ``rtl``           6 of 6 each        6 of 6 each
bench, ``gatesim``           16 of 16, 24 of 24 16 of 16, 24 of 24
mutants (all, control)       30 of 30, 19 of 20 30 of 30, 19 of 20
power                        109.95 mW          109.95 mW
static IR drop               7.997 mV (1.14%)   7.997 mV (1.14%)
synthesis of the patched RTL 58,230 cells       58,317 cells
wire length                  556,348 um         556,350 um
============================ ================== ==================

Our scripts on the level (``make metal2-timing check-metal2
check-masks-metal2 check-fingerprint-metal2 reset-sim-metal2
scan-sim-metal2 clock-report-metal2 views-metal2 power-metal2``) passed:

- ``metal2-timing``: every row as in run clean_c13 (doc/eco.rst, Second
  metal-only fix).
- ``check-metal2``: 12 of 715 spares wired into logic, 703 left, no banned
  cell, SLVT 0.33%.
- ``check-masks-metal2``: M1 to M4 and V1 to V3 changed against
  ``rmsc_metal``; M5 to M9 and their vias unchanged.
- ``check-fingerprint-metal2``: 197,216 instances, 0 differences.
- ``scan-sim-metal2``: 16 chains, longest 454.
- ``clock-report-metal2``: all 20 targets met (pixel clock skew 62.9,
  58.7 and 57.7 ps at SS, TT and FF).
- ``reset-sim-metal2``: passed (1,742 pixel and 431 ring edges checked).
- ``power-metal2`` (the power stages on the bench's activity, at the
  content of commit ac71f2e): on the workload (CNN on) 60.91 mW at SS with
  a worst ``VDD`` drop of 8.69 mV, on the CNN-off run 50.87 mW and
  8.66 mV, every pin annotated and both bench runs passing, the same as
  ``rmsc_metal`` in run clean_c11. The activity simulations took 2,271 s
  and 2,340 s, the power runs 340 s and 299 s.

CI (``.ci/run`` with an empty ``HOME``) passed in a clean clone at commit
b313d3c in 698 s and at commit 039af29, with the cut trials, in 733 s; the
later commits change the records and README only. A first attempt at
b313d3c, in a clone under the build cache, failed in ``test-function``:
with no locked limits where the sign-off command looks for them, ``signoff
run signoff/rmsc_eco.toml --only lock`` judged nothing::

    SIGNOFF FAIL rmsc_eco (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

Not run
-------

The level's release run (``--release``) and those of the other five
configurations at the same commit, and one ``make signoff`` of the six
levels.
