Static drop of the clean-checkout run: flow estimate against sign-off
=====================================================================

The finished database of the clean-checkout run (clean_c3.rst) has two
figures for its static drop. Sign-off's ir check reads 1.12% (7.83 mV on
``VSS``, 7.75 mV on ``VDD``), and the flow's own estimate in the finish stage
reads 33.3 mV on ``VDD`` (5.3%) and 31.3 mV on ``VSS``. Both run OpenROAD's
PDNSim on the same database and feed it at the same pins. They differ in the
power that they put on the grid and in the supply voltage, and, by more
than those account for, in the drop that they find at one spot of the CNN
array.

Lines from the finish log and from sign-off's ``ir/VDD.log``::

    Corner           : slow
    Total power      : 1.51e-01 W
    Supply voltage   : 6.30e-01 V
    Worstcase IR drop: 3.33e-02 V

    Corner           : default
    Total power      : 1.08e-01 W
    Supply voltage   : 7.00e-01 V
    Worstcase IR drop: 7.74e-03 V

What each assumes
-----------------

The flow's settings are those of the finish stage and the common flow
script. Sign-off's are those of its generated ``ir/VDD.tcl`` and
``power/power.tcl`` and of its report.json.

====================== ============================================= =============================================
item                   flow estimate (finish stage)                  sign-off (ir check)
====================== ============================================= =============================================
feed points            the net's block pins, the 14 M9 pin shapes    the 14 M9 pin shapes of each rail, each whole
                       of each rail (see below)                      shape (1.6 x 143.4 um) an ideal source
corner and voltage     SS Liberty, 0.63 V                            TT Liberty, 0.70 V (sign-off's default power
                                                                     corner)
activity               OpenSTA's default activity, no workload       the bench's workload run on the final
                                                                     netlist, 100% of 238,679 pins annotated
standard-cell power    98 mW                                         23.7 mW
macro power            5, 6 and 1 mW set by hand on each instance,   Liberty's power of each macro (2.8 mW,
                       in place of Liberty's (53 mW in all)          31.1 mW in all) plus the stated 5, 6 and
                                                                     1 mW, 84.3 mW in all
total                  151 mW                                        108 mW
M1 to M7 and vias      the platform's RC settings (M7 0.401 ohm a    the same values
                       square, V8 6.3 ohm a cut)
M8 and M9              0.336 and 0.356 ohm a square (8.4e-3 and      0.401 ohm a square each
                       8.9e-3 kohm/um at the 40 nm layer width)
worst drop             33.3 mV (5.3%) on VDD, 31.3 mV on VSS         7.75 mV (1.11%) on VDD, 7.83 mV (1.12%) on
                                                                     VSS, both at the phase-detect macro
====================== ============================================= =============================================

The flow calls ``analyze_power_grid`` without a source file, and the
command's default source type (a bump array) is used only for a net without
block pins. Our nets have their M9 pins, so the flow is fed over the same 14
shapes as sign-off. A session on the finished database confirmed this:
``-source_type FULL`` gave exactly the same drop as the default.

Making the figures comparable
-----------------------------

We ran PDNSim on the clean run's finished database in sessions of our own,
set up as the finish stage is (libraries, constraints, extracted parasitics,
the flow's layer RC), with 2 threads and on ``VDD`` only. One input was
changed at a time:

========================================================= ======== ========
case                                                      power    VDD drop
========================================================= ======== ========
flow settings, slow corner alone loaded                   148 mW   28.3 mV
as above, ``-source_type FULL``                           148 mW   28.3 mV
flow settings, both corners loaded, as in the finish      151 mW   33.3 mV
sign-off's power of each instance, 0.70 V                 108 mW   27.3 mV
as above, M8 and M9 at sign-off's 0.401 ohm a square      108 mW   27.9 mV
========================================================= ======== ========

The first two rows show that the source type has no effect, since the block
pins feed the grid. The third reproduces the finish stage's figure; loading
the fast corner adds 3 mW and 5 mV, and why was not analysed. The last two
rows put sign-off's power, voltage and sheet resistances into the flow's
session: the drop stays at 27 to 28 mV (3.9% to 4.0%). In every case the
worst node is a row of cells near (209.3, 86.1) um in the CNN array, the
same instances (``_103571_``, ``_103688_``) that sign-off's voltage file
puts at 697.5 mV, a drop of 2.5 mV. Power, activity and voltage therefore
explain only the step from 33.3 to 27.3 mV. The rest of the difference lies
in how the two sessions build the grid model, and its cause was not found.

Which figure stands
-------------------

Sign-off's 1.12% is the figure of record: the ir check is the one that the
requirements name, it uses the workload's activity and the stated macro
power, and it feeds the grid as the ISP does (Power grid in the
specification). The flow's 5.3% is not a sign-off figure, because its
default activity puts 98 mW on the standard cells against the workload's
23.7 mW. With the workload's power, however, the flow's session still reads
3.9%, above the 3% limit, so the margin that sign-off shows is not
confirmed by a second analysis. The gap is open until the hot spot near
(209.3, 86.1) um is explained.

Not checked
-----------

- Sign-off computes the drop at TT and 0.70 V. The requirements' targets are
  stated at SS and 0.63 V, and no drop was computed with the workload's
  activity at SS. At the same power, the lower supply raises the current by
  11%.
- ``VSS`` was not rerun in our sessions.
- The parent grid's own drop up to the M9 straps is not part of either
  figure.

Checked again on clean_c5
-------------------------

Two more sessions of our own ran on the signed-off database of clean_c5,
set up as above with the slow corner alone, on ``VDD``, with the flow's
power (151 mW, OpenSTA's default activity):

===================================================== ========
case                                                  VDD drop
===================================================== ========
flow's database, the flow's layer resistances         23.0 mV
as above, the tech layers set to sign-off's values    23.0 mV
sign-off's own layout database (its ``final.odb``)    23.0 mV
``-source_type`` BUMPS, STRAPS or FULL                23.0 mV
===================================================== ========

The flow's session already holds sign-off's sheet and cut resistances
(1.268 ohm a square on M1 to 0.401 on M7, 17.2 ohm a cut on V1 to V3),
except M8 and M9 (0.336 and 0.356 against 0.401) and V9, which carries no
current here. Sign-off's layout database gives the same drop as the flow's.
The difference therefore lies in the power that each puts on the grid and
in how each sets up its sources, not in the database or the resistances.
The finish stage reads 31.2 mV with both corners loaded, 8.2 mV above these
sessions; loading both corners raised the drop in the first table too, and
why was not analysed. The cause of the gap to sign-off is still open.

ir_drop_c7.rst found the cause on run clean_c7: the default activity. The
session above that fed sign-off's per-instance power did not change the
standard cells' currents in the solve.
