Full run with delayed macro clocks
==================================

The clock report of run clean_c5 missed the specification's skew target
with the macros at every corner (115.7 ps at SS against 95): the macros were
clocked up to 51 ps before the earliest register. At the tree stage of that
run the line-buffer banks 4 to 7 stayed 44 to 65 ps ahead of the register
mean, on the latest feed that the tree offered them. This run adds the tree
stage's delay buffers ahead of such macro clock buffers (specification,
Clock tree) and is otherwise the flow of clean_c5.

``make finish`` in a checkout of the change, 8 threads for every OpenROAD
stage, ``CNN_CHANNELS`` = 3. Synthesis, floorplan and placement have the
inputs of clean_c5, and their results were taken over unchanged (the
stages' content hashes matched). The tree and global-route stages were run
twice, first as a trial before the run and then in it, with the same
figures to the last digit.

Stages
------

Slack is the flow's own (OpenSTA, 5% OCV, the committed constraints): SS
setup on ``pix_clk`` and FF hold, in ps, on the placement estimate before
the ECO stage.

=============== ========= ========= ========= ====== ==================================================
stage           time      SS setup  FF hold   overf. notes
=============== ========= ========= ========= ====== ==================================================
clock tree      1,129 s   +51.9     +9.9             2,037 + 19 hold buffers, 5 macro delay buffers
global route    513 s     +3.3      +1.9      0      240 slew buffers, 204 hold buffers, 105 resized
detailed route  6,720 s   +44.8     +5.8      0      0 violations after 5 passes, peak 26.6 GB
ECO, extracted            -1.5      -3.5             before the ECO; SS hold +7.4 ps
ECO, after                +25.8     +5.2             VT swaps, hold buffers, 2 slew buffers (33 edits)
=============== ========= ========= ========= ====== ==================================================

In clean_c5 the same stages read +51.9 and +9.9 ps (tree), +1.3 and +2.4 ps
(global route, 242 and 198 buffers), +44.7 and +0.1 ps (detailed route,
eight passes, 8,498 s) and +10.5 and -0.6 ps before its ECO, +27.0 and
+5.2 ps after it. The router's passes left 26,455, 4,742, 3,581, 107 and 0
violations (clean_c5: 26,580, 4,902, 3,697, 95, 4, 3, 3, 0). On the
extracted wires, setup at SS before the ECO stage is 12 ps worse than in
clean_c5: the later macro clocks take time from the paths that start at the
macros. The ECO stage's threshold-voltage swaps gave it back to +25.9 ps.

Macro clocks at the tree stage
------------------------------

Offsets of each macro's clock arrival from the register mean at SS, on the
placement estimate, from the stage log:

========================= ============ ==================== =========
macro                     clean_c5     this run             delay
                                                            buffers
========================= ============ ==================== =========
weight RAM, high          +22.3        +22.3                0
weight RAM, low           -4.0         -4.1                 0
line-buffer banks 0, 1    +1.7, +0.7   +1.7, +0.7           0
line-buffer banks 2, 3    +7.9, +6.9   +7.9, +6.9           0
line-buffer banks 4, 5    -64.0, -65.0 -14.7, -15.7         2
line-buffer banks 6, 7    -43.9, -44.9 +5.5, +4.5           2
phase-detect map          -30.1        -4.4                 1
========================= ============ ==================== =========

Our clock report in its estimate mode (``CLOCK_SPEF=estimate``, the
placement estimate in place of the extracted wires, a probe for comparing
trees) read at SS on the two global-route databases:

============================ ============ ============ ======
figure (ps)                  clean_c5     this run     target
============================ ============ ============ ======
register arrivals            331.4-414.6  330.8-414.6
macro arrivals               286.3-373.7  335.7-373.7
register skew                83.2         83.8         85
skew with the macros         128.3        83.8         95
============================ ============ ============ ======

The estimate reads later arrivals than the extraction: on clean_c5 the
finished database read registers at 299.5 to 364.3 ps and macros at 248.6
to 328.7 ps.

Clock report on the routed database
-----------------------------------

``scripts/clock_report.sh`` on the detailed-route database with the ECO
stage's extraction of it (``5_route.odb``, ``5_eco_route.spef``), before the
ECO stage's edits, against the specification's targets:

=================================== ============== ============== ============== ===============
figure (ps), target                 SS             TT             FF             clean_c5 final
                                                                                 SS / TT / FF
=================================== ============== ============== ============== ===============
``pix_clk`` registers               300.2-361.6    226.5-276.3    186.0-236.4
``pix_clk`` macros                  291.3-326.4    224.8-265.2    185.7-232.2
register skew (85, 65, 60)          61.3           49.9           50.4           64.7/50.7/45.2
skew with the macros (95, 70, 60)   70.3           51.5           50.7           115.7/86.3/72.3
latest register (390, 300, 255)     361.6          276.3          236.4          364.3/277.3/231.7
clock-pin slew at TT (54)                          41.5
=================================== ============== ============== ============== ===============

Every target is met at every corner, ``ring_clk``'s too. The macros now lie
within the registers' span, 9 ps below the earliest register at SS at most.
