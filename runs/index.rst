Runs
====

One row for each run that reached a stage worth recording. Slack is at the SS
corner for setup and at the FF corner for hold, in ps, from the flow's own
reports (OpenSTA with the committed SDC, 5% OCV, estimated parasitics before
routing). Area is standard-cell area without macros, taps and fill. The
sign-off rows take it from sign-off (``cell_area_um2``). The other rows derive
it from the stage report's ``utilization_pct``, which counts cells, taps and
macros over the core: utilization times the core area, less the macros
(14,709 um2) and the 5,216 taps (152 um2). The core is 41,420 um2 in
clean_c3 and 41,109 um2 in the runs before it. Utilization is reported to
0.1%, so these figures hold to about 21 um2. The clean_c3 final report reads
55.4%, which gives 8,085 um2 against sign-off's 8,070 um2. For place_c3 the
taps of clean_c3 are assumed, since that run's tap count was not recorded.
The clean_c3 sign-off row gives sign-off's setup at SS and hold at FF in the
functional mode. The hold misses of the shift mode are listed in
clean_c3.rst.

=================== ======== ========== ======== ======== ========= ===== ========= =====================
run                 channels stage      WNS      TNS      hold WNS  overf DRC       cell area (um2)
=================== ======== ========== ======== ======== ========= ===== ========= =====================
first flow, trial   4        place      +0.9     0        -7.5      n/a   n/a       not recorded
first flow, trial   4        cts        -0.2     -0.3     +6.3      n/a   n/a       not recorded
first flow, trial   4        global rte -72.8    -14081   +10.0     0     n/a       not recorded
place_c3            3        place      +7.4     0        -8.5      n/a   n/a       about 7,460
route_c3            3        cts        +50.7    0        +9.9      n/a   n/a       not recorded
route_c3            3        global rte -1.2     -1.2     +10.0     0     n/a       not recorded
route_c3            3        det. route n/a      n/a      n/a       0     0         not recorded
final_c3            3        extracted  -25.1    -25.1    -8.0      0     0         7,900 (sign-off)
signoff             3        sign-off   -25.1    -25.1    -7.2      0     0         7,900
eco_c3              3        eco        stopped  n/a      n/a       n/a   962       n/a
eco_vt_trial        3        eco        +13.5    0        -4.9      n/a   n/a       not recorded
clean_c3            3        place      +67.2    0        -9.4      n/a   n/a       7,630
clean_c3            3        cts        +52.8    0        +9.8      n/a   n/a       8,044
clean_c3            3        global rte -1.8     -1.8     +10.0     0     n/a       8,085
clean_c3            3        det. route n/a      n/a      n/a       0     0         8,085
clean_c3            3        eco        +21.1    0        -5.4      0     0         8,085
clean_c3            3        sign-off   +21.1    0        -5.4      n/a   0         8,070 (sign-off)
clean_c4            3        place      +5.3     0        -9.4      n/a   n/a       7,670
clean_c4            3        cts        +51.9    0        +9.9      n/a   n/a       8,170
clean_c4            3        global rte +1.3     0        +2.4      0     n/a       8,210
clean_c4            3        det. route +44.7    0        +0.1      0     0         8,210
clean_c4            3        eco        stopped  n/a      n/a       n/a   n/a       n/a
clean_c5            3        place      +5.3     0        -9.4      n/a   n/a       7,670
clean_c5            3        cts        +51.9    0        +9.9      n/a   n/a       8,170
clean_c5            3        global rte +1.3     0        +2.4      0     n/a       8,210
clean_c5            3        det. route +44.7    0        +0.1      0     0         8,210
clean_c5            3        eco        +27.0    0        +5.2      n/a   n/a       not recorded
clean_c5            3        finished   +25.0    0        +3.7      0     0         8,210
clean_c5            3        sign-off   +25.0    0        +3.7      n/a   0         8,197 (sign-off)
clean_c5 kit ECO    3        kit eco    +15.5    0        +5.1      n/a   n/a       not recorded
clean_c5 kit ECO    3        kit route  stopped  n/a      n/a       n/a   252       n/a
clock_c6            3        cts        +51.9    0        +9.9      n/a   n/a       8,170
clock_c6            3        global rte +3.3     0        +1.9      0     n/a       8,210
clock_c6            3        det. route +44.8    0        +5.8      0     0         8,210
clock_c6            3        eco        +25.8    0        +5.2      n/a   n/a       not recorded
clean_c6            3        place      +5.3     0        -9.4      n/a   n/a       7,670
clean_c6            3        cts        +51.9    0        +9.9      n/a   n/a       8,170
clean_c6            3        global rte +3.3     0        +1.9      0     n/a       8,210
clean_c6            3        det. route +44.8    0        +5.8      0     0         8,210
clean_c6            3        eco        +25.8    0        +5.2      n/a   n/a       not recorded
clean_c6            3        finished   +28.3    0        +5.2      0     0         8,210
clean_c6            3        sign-off   +28.3    0        +5.2      n/a   0         8,199 (sign-off)
clean_c6 kit ECO 1  3        kit eco    +15.7    0        +6.2      n/a   n/a       not recorded
clean_c6 kit ECO 1  3        kit route  n/a      n/a      n/a       n/a   0         n/a
clean_c6 kit ECO 1  3        sign-off   -15.3    -15.3    +6.0      n/a   0         8,196 (sign-off)
clean_c6 kit ECO 2  3        kit eco    +15.7    0        +6.2      n/a   n/a       not recorded
clean_c6 kit ECO 2  3        kit route  n/a      n/a      n/a       n/a   0         n/a
clean_c6 kit ECO 2  3        kit fix    +15.2    0        +6.0      n/a   0         not recorded
clean_c6 kit ECO 2  3        sign-off   +15.2    0        +6.0      n/a   0         8,197 (sign-off)
feed_trial          3        cts        +50.5    0        +9.9      n/a   n/a       8,170
feed_trial          3        global rte -14.3    -249.1   +10.0     0     n/a       8,170
feed_trial          3        det. route +50.5    0        +9.9      0     0         8,170
feed_trial          3        eco        +25.3    0        +5.1      n/a   n/a       not recorded
feed_trial          3        finished   +24.8    0        +4.4      0     0         8,170
clean_c7            3        place      +5.3     0        -9.4      n/a   n/a       7,670
clean_c7            3        cts        +50.5    0        +9.9      n/a   n/a       8,170
clean_c7            3        global rte -14.3    -249.1   +10.0     0     n/a       8,170
clean_c7            3        det. route +50.5    0        +9.9      0     0         8,170
clean_c7            3        eco        +30.5    0        +5.1      n/a   n/a       not recorded
clean_c7            3        finished   +30.2    0        +4.4      0     0         8,170
clean_c7            3        sign-off   +30.2    0        +4.4      n/a   0         8,183 (sign-off)
clean_c7 kit ECO    3        kit eco    +15.5    0        +5.6      n/a   n/a       not recorded
clean_c7 kit ECO    3        kit route  n/a      n/a      n/a       n/a   0         n/a
clean_c7 kit ECO    3        kit fix    +16.3    0        +5.2      n/a   0         not recorded
clean_c7 kit ECO    3        sign-off   +16.3    0        +5.2      n/a   0         8,181 (sign-off)
clean_c8            3        finished   +30.2    0        +4.4      0     0         8,170
clean_c8            3        sign-off   +30.2    0        +4.4      n/a   0         8,183 (sign-off)
clean_c8 kit ECO    3        kit fix    +16.3    0        +5.2      n/a   0         not recorded
clean_c8 kit ECO    3        sign-off   +16.3    0        +5.2      n/a   0         8,181 (sign-off)
clean_c8 eco2       3        eco2 edit  +16.3    0        +5.2      n/a   n/a       not recorded
clean_c8 eco2       3        kit fix    +14.7    0        +5.6      n/a   0         not recorded
clean_c8 eco2       3        sign-off   +14.7    0        +5.6      n/a   0         8,181 (sign-off)
clean_c9            3        sign-off   +30.2    0        +4.4      n/a   0         8,183 (sign-off)
clean_c9 kit ECO    3        sign-off   +16.3    0        +5.2      n/a   0         8,181 (sign-off)
clean_c9 eco2       3        sign-off   +14.7    0        +5.6      n/a   0         8,181 (sign-off)
clean_c9 spare      3        held route n/a      n/a      n/a       n/a   1 (stage) not recorded
clean_c10 spare     3        kit route  n/a      n/a      n/a       n/a   0         n/a
clean_c10 spare     3        kit fix    +16.3    0        +5.2      n/a   0         not recorded
clean_c10 spare     3        sign-off   +16.3    0        +5.2      n/a   0         8,258 (sign-off)
clean_c10 metal     3        held route n/a      n/a      n/a       n/a   0 (stage) n/a
clean_c10 metal     3        kit route  n/a      n/a      n/a       n/a   0         n/a
clean_c10 metal     3        sign-off   +14.7    0        +5.6      n/a   0         8,258 (sign-off)
clean_c11           3        sign-off   +30.2    0        +4.4      n/a   0         8,183 (sign-off)
clean_c11 kit ECO   3        sign-off   +16.3    0        +5.2      n/a   0         8,181 (sign-off)
clean_c11 eco2      3        sign-off   +14.7    0        +5.6      n/a   0         8,181 (sign-off)
clean_c11 spare     3        sign-off   +16.3    0        +5.2      n/a   0         8,258 (sign-off)
clean_c11 metal     3        held route n/a      n/a      n/a       n/a   0 (stage) n/a
clean_c11 metal     3        sign-off   +16.3    0        +5.2      n/a   0         8,258 (sign-off)
=================== ======== ========== ======== ======== ========= ===== ========= =====================

The first flow's detailed routing was stopped after 30 minutes in its first
optimization pass, with 19,205 violations left, to free memory for the run at
three channels. Records: first_synthesis.rst (cell counts and the channel
count), place_c3.rst (placement at three channels), route_c3.rst (clock tree
and routing at three channels), final_c3.rst (finish and extraction),
signoff.rst (first sign-off run), trial_r4.rst (kit-update trial), eco_c3.rst
(first timing ECO, stopped), logic_cts.rst (logic checks before routing),
eco_vt_trial.rst (the metal-free ECO stage tried on the first routed
database), clean_c3.rst (the full run from a clean checkout with the parity
copies, and its sign-off). The runs up to eco_c3 use the RTL of commit
2d4a7fb and the flow of commit 04a28d0; eco_vt_trial uses that database with
the flow of commit 6e6230d; clean_c3 uses the RTL of commit 0b57ac4 and the
flow of commit 1758b51.

clean_c4.rst records the run with the fixed outline, the placement density
of 0.45 and the smaller clock leaves, which was stopped with the machine in
its ECO stage. clean_c5.rst records the run that rebuilt it from the same
inputs and went on through the ECO stage with its slew buffers. Both use the
RTL of commit 0b57ac4, with the flow of commit 1731e4e through routing and,
for the ECO stage of clean_c5, of commit 69c4f75. Their area column follows
from the stage reports' utilization over the fixed core of 41,420 um2. The
clean_c5 ECO row gives the flow's timing on the extracted database after the
stage's edits, before their route. Its sign-off row, SIGNOFF PASS, reads
+24.95 ps setup at SS and +3.68 ps hold at FF in both modes.

The clean_c5 kit ECO rows give the kit-update ECO on the signed-off clean_c5
database (doc/eco.rst): the ECO session's slack under the raised
capacitance, timed before its route, and its detailed route, which twice
stopped with 252 violations left (flow of commits 43fc9b7 and 6b54070).
clock_c6.rst records the run with the macro clock delay buffers of the tree
stage (flow of commit 19e340a), which took synthesis, floorplan and
placement over from clean_c5 unchanged; its ECO row, like clean_c5's, is
timed on the extracted database after the stage's edits.

clean_c6.rst records the same flow (commit e1241b0) built from an empty
build folder on another machine and signed off with ``make signoff
SIGNOFF_FLAGS=--record``: every stage repeated clock_c6's figures, and
sign-off ended SIGNOFF PASS with +28.3 ps setup at SS and +5.18 ps hold at
FF. Its clock report misses the skew with the macros (103.2 ps at SS
against 95), since the ECO stage's slew buffer on a far macro feed clocked
two line-buffer banks 61 ps earlier.

The clean_c6 kit ECO rows give the kit-update ECO on the signed-off clean_c6
database (doc/eco.rst). The first attempt (ECO scripts of commit e1241b0)
routed clean and ended SIGNOFF FAIL on setup at SS and one slew miss; the
second (commit 32c9560) ended SIGNOFF PASS. Their kit eco rows are timed in
the ECO session before the route, with the changed nets unwired; the kit fix
row is the routed ECO on its own extraction.

feed_trial.rst records the tree stage with repeaters on long macro feeds
(commit 6149055, merged as 9c6d8a9), run from clean_c6's placement through
the ECO stage. Its area column follows from the stages' utilization of
55.6%.

clean_c7.rst records release 1.0: one ``make signoff SIGNOFF_FLAGS=--record``
from an empty build folder at commit 742a60f, the flow of feed_trial with
the ECO stage's setup swaps taken 5 ps beyond the frozen setup target. Its
stages from the tree on repeated feed_trial's figures, and both levels
ended SIGNOFF PASS with every own check passing, the clock report included.

clean_c8.rst records the build of all three levels on a new machine from
an empty build folder: ``rmsc`` and ``rmsc_eco`` with release 1.0's flow,
whose sign-off figures equal clean_c7's to the last digit, and the
functional ECO ``rmsc_eco2`` on them (eco/eco2_edit.tcl, commit 46da0df).
Its eco2 edit row is the editing session, before the route of the changed
nets. All three levels ended SIGNOFF PASS.

clean_c9.rst records the rebuild of the three released levels on a new
machine from an empty build folder, whose sign-off figures equal clean_c8's,
and the first runs of the spare-cell stage. Its held route of the tie nets
ended with one short between two rerouted neighbours after three rounds,
and the stage was rerun with more, shorter rounds. own_checks_spare.rst
records our checks for the tape-out levels, each seen to fail on a bad
input.

clean_c10.rst records the build of the spare level (``rmsc_spare``, the
tape-out database) and of the metal-only fix (``rmsc_metal``) on clean_c9's
build folder, and one recorded ``make signoff`` of all five levels. The
spare level's tie nets were routed by the incremental route; the fix's
four nets by the held route, with the incremental route after it to mend
four corner-spacing markers. It holds release 1.2.

clean_c11.rst records the rebuild of all five levels on a new machine from
an empty build folder, the metal-only fix's held route with a fresh check
of each round's spliced database (the incremental route after it is gone),
and one recorded ``make signoff`` of all five levels. It holds release 1.3,
whose five release runs are in release_13.rst.

clean_c12.rst records the release runs that completed release 1.3, one
``make signoff`` of all five levels from an empty build folder, and three
traces on run clean_c11's databases: the net that sign-off found
unchanged, the checker inside the held route's session, and a fifth held
route of the spare level's tie nets.

clean_c13.rst records the second metal-only fix ``rmsc_metal2``: its RTL
and bench patches with their function-level sign-off, the rebuild of every
earlier level on a new machine from an empty build folder, the fix's edit,
the held route's fence and start-wiring rule, and the level's sign-off.

clean_c14.rst records the mend of ``rmsc_metal2`` at the pixel-domain
reset: its cause, the bench run that shows it, the edit's extra spare, the
held route and the level's sign-off.
