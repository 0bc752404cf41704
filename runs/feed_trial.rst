Tree trial with repeated macro feeds
====================================

Run clean_c6 missed the clock report's skew with the macros on its finished
database (103.2 ps at SS against 95) after the ECO stage's slew buffer on a
280 um unbuffered feed clocked line-buffer banks 0 and 1 61 ps earlier
(clean_c6.rst). Two changes to the tree stage were tried on the placed
database of clean_c6, on branch ``macro-feed-distance``, 8 threads, while
the kit-update ECO's route shared the machine. Neither is part of the flow
of main.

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
the estimation unit. The
detailed route of clean_c6 read 41 ps better than its global route, but
this trial has not been routed, so its routed clock and slack are not
known. It needs the full run from the tree stage, and then its sign-off and
the kit-update ECO on it.
