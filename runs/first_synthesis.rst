First synthesis and the CNN channel count
=========================================

We synthesised the complete RTL with ``flow/synth.tcl`` at ``CNN_CHANNELS``
of 3, 4 and 5. The script maps flat, with ABC at a 1000 ps target on the SS
libraries and flops on ``DFFHQNx1``. Before the flat run it maps each unit on
its own, which gives the count per unit below. The totals are those of the flat
netlist as sign-off counts them (``signoff run signoff/rmsc.toml --only
size``). ``synth_cells`` counts every standard cell, ``logic_cells`` leaves out
buffers and ties, and neither counts the eleven macros.

Cells per unit
--------------

Standard cells of each unit at ``CNN_CHANNELS`` = 4, clock gates included and
macros apart, each unit mapped on its own.

========================= ======= ==========
unit                      cells   area (um2)
========================= ======= ==========
``rmsc_cnn``              20,435  2,202
``rmsc_gradient``         13,683  1,548
``rmsc_estimate``         10,662  1,137
``rmsc_window``           9,924   1,205
``rmsc_ring_client``      3,244   404
``rmsc_line_buffer``      3,030   404
``rmsc_pdaf_map``         1,954   264
``rmsc_frame_control``    644     81
``rmsc_config``           544     83
``rmsc_classifier``       302     29
``rmsc`` output registers 95      12
``rmsc_reset_sync``, each 10      2
========================= ======= ==========

The units sum to 64,537 cells. The flat run simplifies across the unit
boundaries and ends 2,726 cells lower.

Totals of the flat netlist
--------------------------

========= ============ ============ ========= ======================
channels  synth_cells  logic_cells  registers standard-cell area (um2)
========= ============ ============ ========= ======================
3         57,028       56,960       7,017     6,624
4         61,811       61,743       7,259     7,121
5         66,795       66,727       7,500     7,639
========= ============ ============ ========= ======================

Each channel costs about 4,900 cells and 510 um2, almost all of them in the
CNN, where a channel adds nine multipliers, a 9-term sum and a term of the
1x1 layer. The macros add 14,386 um2 at every count.

Every standard cell is LVT after synthesis, because ABC finds RVT no smaller
and only slower, so the SLVT share is 0. The 66 buffers drive output ports,
50 of them ring outputs and 16 the tied scan outputs, whose buffers the scan
stitch removes.

Choice
------

Even three channels end 9.5% above the planned 52,000 cells, so we choose
``CNN_CHANNELS`` = 3, the count nearest the plan. The standard-cell area tells
a different story: at four channels it is 7,121 um2, below the 7,500 um2 on
which the first floorplan was sized, because ASAP7's small two-input cells
dominate the count. All three counts pass the size check.

Not checked here
----------------

Timing was not judged at this step. A timing estimate without placement is
dominated by the unbuffered reset and select nets and says nothing about the
datapath, so it waits for the placed design. The early sign-off run on this
netlist passes ``sdc`` and ``constrained`` in both modes and fails
``exceptions`` only on the functional mode's setup false path to the scan
outputs, which matches a path once the chains are stitched.
