Static drop: flow estimate against sign-off, clean_c7
=====================================================

The flow's finish stage reads 31.3 mV of static drop on ``VDD`` in run
clean_c7, and sign-off reads 7.96 mV (1.14%). ir_drop_c3.rst left the gap
open, after a session that fed sign-off's per-instance power to PDNSim
still read 27 to 28 mV. We ran three more PDNSim sessions, set up as the
finish stage is (flow/common.tcl and flow/extract.tcl, both corners loaded,
the finished SPEF, the macros' stated power), 4 threads, on ``VDD`` only.

Sessions
--------

=============================================== ========== ======== ========= ================
session                                         database   power    worst     average drop
=============================================== ========== ======== ========= ================
finish-stage settings, OpenSTA default activity clean_c6   155 mW   31.30 mV  4.97 mV
as above, every instance set to 0 W by          clean_c6   0 W      31.30 mV  4.48 mV
``set_pdnsim_inst_power``                                  reported
finish-stage settings, OpenSTA default activity clean_c7   155 mW   31.30 mV  4.96 mV
as above, with the bench workload's activity    clean_c7   73.9 mW  8.63 mV   1.65 mV
=============================================== ========== ======== ========= ================

The workload's activity is the one that sign-off's power check annotated
on the final netlist (100% of its pins); the session set it on every pin
and port before the analysis. Everything else, the SS corner and 0.63 V
included, stayed as in the finish stage.

Cause
-----

The gap is the switching activity. OpenSTA's default activity, propagated
through the carry-save adder trees, puts tens of microwatts on single
cells. The flow's worst node, on the M1 rails at (165.4, 5.1) um, sits
under such a cluster:

============ =========== ================= =================
instance     cell        default activity  workload activity
============ =========== ================= =================
``_105647_`` MAJx2       76.9 uW           0.30 uW
``_105645_`` XNOR2xp5    39.7 uW           0.18 uW
``_105646_`` INVx1       20.3 uW           0.09 uW
============ =========== ================= =================

With the workload's activity the flow's session reads 8.63 mV (1.37% of
0.63 V) at SS, against sign-off's 7.96 mV (1.14% of 0.70 V) at TT. Sign-off
reads 1.0 mV at the flow's worst instances.

The second session shows why ir_drop_c3.rst found no effect of sign-off's
per-instance power: ``set_pdnsim_inst_power`` adds to the timer's power
instead of replacing it, and the report's total counts only the added part.
In further sessions on clean_c6 (slow corner alone), giving each instance
sign-off's power less the timer's own figure read 8.67 mV, and the timer's
toggle rate at ``_105645_/Y`` was 3.74e10 per second against the
workload's 2.79e8. The finish stage thus puts about 186 mW on the grid
while it reports 155 mW, the macros at their Liberty power plus the stated
figure, as in sign-off. Loading the fast corner raised the slow corner's
drop from 23.1 to 31.3 mV in those sessions, and why was not found.

Not done
--------

- The finish stage still uses the default activity, so its 31.3 mV stands
  in the stage report as a pessimistic estimate. Reading the workload's
  activity there needs a VCD or SAIF of our own bench on the final
  netlist, which the flow does not write yet.
- ``VSS`` was not rerun, and the per-pin toggle rates behind the power
  figures were not printed.
