Tree trial with repeated macro feeds
====================================

Run clean_c6 missed the clock report's skew with the macros on its finished
database (103.2 ps at SS against 95) after the ECO stage's slew buffer on a
280 um unbuffered feed clocked line-buffer banks 0 and 1 61 ps earlier
(clean_c6.rst). Two changes to the tree stage were tried on the placed
database of clean_c6, on branch ``macro-feed-distance``, 8 threads, while
the kit-update ECO's route shared the machine. The second is the flow's
tree stage since its merge (commit 9c6d8a9).

Feeds within 60 um only
-----------------------

Only tree nets whose driver lies within 60 um of the macro buffer were
candidates, the nearest one if none did. For six of the eight line-buffer
banks no driver lay that near, and the nearest leaf nets clocked them 78 to
109 ps after the register mean on the estimate (banks 4 and 5 at +78.5 and
+77.5 ps, banks 0 and 1 at +109.0 and +108.0 ps). The delay buffers can only
add delay, so this was dropped before the stage ended.

Repeaters on long feeds (commit 6149055)
----------------------------------------

A feed longer than 60 um gets BUFx12 repeaters at most 60 um apart, along
an L from its driver, and the feed prediction counts each span as a buffer
delay and a short wire. A first version kept the old prediction, chose the
same far feeds and clocked every macro 51 to 86 ps late; the committed one
predicts the repeaters.

================================ ================= ===================
figure (SS)                      clean_c6          this trial
================================ ================= ===================
feed repeaters                   0                 24
macro delay buffers              5                 0
macro offsets at the tree stage  -15.7 to +22.3    -8.1 to +27.8
tree stage setup / FF hold (ps)  +51.9 / +9.9      +50.5 / +9.9
tree hold buffers                2,037 + 19        2,096 + 16
global route setup / FF hold     +3.3 / +1.9       -14.3 / +10.0
global route overflow            0                 0
================================ ================= ===================

The clock report in its estimate mode on the global-route database, at SS
(a probe for comparing trees, not a report of record): registers 320.3 to
384.2 ps, macros 343.3 to 379.1 ps, so the skew with the macros equals the
register skew, 63.9 ps (clean_c6 at the same stage: 83.8 ps). The weight
RAM's low half stays 27.8 ps late at the tree stage, over the 15 ps
tolerance, since no candidate feed was earlier.

The worst setup path at global route is the reset fan-out from
``u_pix_reset.stable_n`` to the phase-detect rows, 14.3 ps short on the
estimate; clean_c6's worst at the same stage was +3.3 ps, on a path inside
the estimation unit.

Routed
------

``make finish`` on the branch then ran the detailed route and the ECO stage
(8 threads, alone on the machine but for the sign-off of the kit-update ECO
during its first pass):

=============== ========= ========= ========= ===============================================
stage           time      SS setup  FF hold   notes
=============== ========= ========= ========= ===============================================
detailed route  4,466 s   +50.5     +9.9      0 violations after 6 passes (26,495, 4,820,
                                              3,635, 74, 1, 0), peak 26.7 GB
ECO, extracted            -7.3      -0.8      before the ECO stage's edits; SS hold +5.4 ps
ECO, after                +25.3     +5.1      swaps, hold buffers, 1 slew buffer on a data pin
=============== ========= ========= ========= ===============================================

The ECO stage's slew repair needed no buffer on a clock net this time (its
one slew buffer is on a line-buffer scan input). Our clock report on the
routed database with the ECO stage's extraction of it (``5_route.odb``,
``5_eco_route.spef``, before the ECO stage's edits), in ps:

=================================== ============== ============== ============== ===============
figure (ps), target                 SS             TT             FF             clean_c6 final
                                                                                 SS / TT / FF
=================================== ============== ============== ============== ===============
``pix_clk`` registers               288.9-349.2    218.7-274.9    179.5-235.0
``pix_clk`` macros                  304.7-339.3    231.5-258.8    191.2-214.0
register skew (85, 65, 60)          60.4           56.3           55.5           63.5/51.2/50.2
skew with the macros (95, 70, 60)   60.4           56.3           55.5           103.2/74.5/65.1
latest register (390, 300, 255)     349.2          274.9          235.0          363.7/277.5/236.0
clock-pin slew at TT (54)                          36.9
``ring_clk`` register skew          19.0           11.4           13.6
=================================== ============== ============== ============== ===============

Every target is met at every corner, and the macros now lie inside the
registers' span.

The ECO stage's route of its changed nets ended clean after seven passes
(384, 363, 362, 2, 1, 1, 0), and the finish stage (358 s) read, on the
extraction of the finished database: SS setup +24.8 ps, SS hold +10.2 ps,
FF hold +4.4 ps, utilization 55.6% (build/rmsc/reports/6_final.rpt of the
trial). That is 0.2 ps under the specification's frozen setup target of
+25 ps at SS (clean_c6: +28.3 ps); the ECO stage repairs setup only up to
the target itself, and its route of the edits took the rest. The clock
report of the finished database, the sign-off and the kit-update ECO on it
have not run; they are the next run, with the ECO stage's setup margin to
be looked at first.

Run clean_c7 then built this flow from an empty build folder, with the ECO
stage's setup swaps taken 5 ps beyond the target, and signed both levels
off (clean_c7.rst).
