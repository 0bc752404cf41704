First timing ECO on the routed database
=======================================

``flow/eco.tcl`` with ``blocks/rmsc/eco.tcl`` (setup margin 10 ps, hold
margin 5 ps) ran on a copy of the finished database of final_c3.rst in a
folder of its own, with the environment that ``make eco`` gives and 8
threads. The run was stopped after 50 minutes, in the second pass of the
detailed router, so it gave no database and no slack after the repair.

=================================== ================================
step                                result
=================================== ================================
slack before (extracted)            SS setup -25.1 ps, FF hold -8.0 ps
setup repair                        3 cells changed to another Vt, same size
hold repair                         31 cells added
legalisation                        34 cells placed, largest move 1.5 um
wires destroyed                     164 nets
router, first pass                  31 minutes, 1,212 violations
router, second pass                 stopped at 30%, 962 violations
peak memory                         about 27 GB
=================================== ================================

The repair's own slack estimates (+13.5 ps setup, +5.0 ps hold) were made
before the changed nets had wires, and were not checked by extraction. The
hold repair's table reports no inserted buffer while the script counted 31
added cells, and 164 nets lost their wires where about 70 were expected;
neither was explained. The detailed router's first pass covers the whole die
however small the change, and took as long as in the full route, so this ECO
needs 1.5 to 2 hours as written. Two ways to shorten it were noted and not
tried: keeping the wires of same-size swaps, so that only the hold buffers'
nets are routed, and routing only the changed nets in a scratch session as
the closing notes of ``signoff help closing`` describe.
