Logic checks on the clock-tree database
=======================================

While the three-channel database was in detailed routing, the logic checks of
``signoff`` ran on the netlist of its clock-tree stage (build/rmsc/4_cts.odb),
through a scratch configuration that differs from signoff/rmsc.toml only in
the database it names. This is not the sign-off run; it shows where the
netlist stands before routing.

=========== ====== ============================================================
check       result notes
=========== ====== ============================================================
size        PASS   synth_cells 57,028
structure   PASS   no latch, loop, constant output, unread input or bad driver
equiv       PASS   scan netlist against the synthesized one, scan_en and
                   test_mode at 0, scan outputs not compared
crossings   PASS   7 of 7 items; the shift mode was not searched
gatesim     PASS   22 of 22: the 11 bench runs on the synthesized netlist and
                   on this netlist, from random starts and from all ones, in
                   454 s
=========== ====== ============================================================
