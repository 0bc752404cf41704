Power and static drop on the bench's activity
=============================================

The finish stage reads its static drop with OpenSTA's default activity. On
the databases of run clean_c8 it read 31.30 mV on ``VDD``
and 32.70 mV on ``VSS`` for ``rmsc``, at SS and 0.63 V, against sign-off's
figure near 8 mV (ir_drop_c7.rst). We now give the flow the bench's own
activity. ``scripts/activity_sim.py`` runs the bench on a level's final
netlist and traces a window of pixel cycles, and ``flow/power.tcl``, a stage
of its own that only reads ``6_final.odb`` and ``6_final.spef``, reads that
trace and reports power and the drop on both rails. The finish stage is
unchanged.

Simulation
----------

The model is built by Verilator from ``6_final.v`` with the cell functions
of the kit's SS Liberty, the clock gate and the reset synchroniser's flop
from ``tests/cells``, and the macros as the bench's behavioural models.
Scan flops, clock gates, buffers and the clock tree are simulated as they
stand, with no delay. The netlist's ports are those of the RTL (16 scan
inputs and outputs), in another order, so the bench instantiates it
unchanged. OpenSTA annotates activity on pins, not nets, so every cell pin
of the netlist is traced, and a cell's internal state is not. A second top
module opens the trace at a chosen input frame start and closes it after a
stated number of pixel cycles, while the bench runs to its end.

============ ================================ ====================================== ==============
run          bench and test                   window                                 bench verdict
============ ================================ ====================================== ==============
workload     level's own, ``+test=workload``  frame 0, line 4: pixel cycles 25,731    passes
             (CNN on)                         to 29,827, 4,096 cycles
CNN off      ECO's patched bench,             frame starts 2 to 4 of case narrow     passes on
             ``+test=eco2_cnn_off``           frame 3 (64 x 16, CNN and flags off):  ``rmsc_eco2``
                                              pixel cycles 1,409 to 3,903, 2,494
                                              cycles
============ ================================ ====================================== ==============

Every pixel cycle of the workload's window forms an output and reads both
weight macros. The CNN-off run is the same stimulus on all three levels, so
that they compare directly. On ``rmsc`` and ``rmsc_eco`` its frame-span
check fails exactly as it should on release 1.0, with 8 errors of this kind
and no other, which the script accepts by name::

    ERROR pixel cycle 5164, ring cycle 1291: TOP.rmsc_tb.dut.u_cnn.u_weight_ram.u_low read 1024 times between the sofs on pixel edges 1409 and 2656, expected 0 (0 pixel, 0 ring)

That run loads no weights, so the weight words would all read as zeros.
The script then starts both weight macros with pseudo-random words, as an
earlier mode's weights would leave them. With that, the release netlists'
read data changes on 2,051 of the window's 2,494 cycles; with zeros it
changed 5 times. Verilator's random start gives every word of an array the
same value, so it could not serve here.

Every pin of the final netlists was annotated in every run::

    Annotated 240916 pin activities.
    vcd         240916
    unannotated     0

Results
-------

All figures are at the slow corner (SS, 0.63 V), from ``report_power
-scene slow`` and ``analyze_power_grid -corner slow`` with the macros'
stated power added, as the finish stage does. Logic is the sequential,
combinational and clock rows; the macro row is the macros' Liberty power,
which has energy only on the clock pin and so does not see a read.

========== ============ ======= ======== ====== ============== ==============
database   activity     total   logic    macros VDD worst, avg VSS worst, avg
                        (mW)    (mW)     (mW)   (mV)           (mV)
========== ============ ======= ======== ====== ============== ==============
rmsc       default      133     101.7    31.1   31.30, 4.96    32.70, 4.48
rmsc       workload     60.36   29.25    31.11  8.68, 2.00     8.83, 1.78
rmsc       CNN off      50.69   19.58    31.11  8.66, 1.59     8.82, 1.41
rmsc_eco   workload     60.90   29.79    31.11  8.69, 2.02     8.84, 1.81
rmsc_eco   CNN off      51.04   19.93    31.11  8.66, 1.60     8.82, 1.42
rmsc_eco2  workload     60.90   29.79    31.11  8.69, 2.02     8.84, 1.81
rmsc_eco2  CNN off      50.86   19.75    31.11  8.66, 1.60     8.82, 1.42
========== ============ ======= ======== ====== ============== ==============

The default row is the finish stage's own report (``6_final_power.rpt``,
``6_final.rpt``). On the bench's activity the worst drop lies at macro pins
on both rails, ``u_pdaf_map.u_ram.u_macro`` at (91.6, 11.9) um, and is set
by the macros' stated power, so it hardly moves with the activity. The
worst standard-cell rail node of ``rmsc`` reads 5.16 mV on ``VDD`` with the
workload, at ``clkbuf_macro_6``, and 5.59 mV on ``VSS``, against 31.34 mV at
``_105647_`` on the default activity. The workload's drop is 1.38% of 0.63 V
on ``VDD`` and 1.40% on ``VSS``.

CNN-off saving of the functional ECO
------------------------------------

The logic's part is the difference between ``rmsc_eco`` and ``rmsc_eco2`` on
the CNN-off run, each on the simulation of its own netlist: 0.18 mW at SS.

========================== ============ ============= =======
row of ``report_power``    ``rmsc_eco`` ``rmsc_eco2`` saving
                           (mW)         (mW)          (mW)
========================== ============ ============= =======
sequential                 6.539        6.482         0.057
combinational              8.874        8.746         0.128
clock                      4.518        4.518         0
logic                      19.931       19.746        0.185
========================== ============ ============= =======

At the weight macros' pins the two runs differ only in the enable and the
read data. The address follows the tile position on both levels (2,049
changes in the window), and the read data changed 2,051 times on
``rmsc_eco`` and once on ``rmsc_eco2``, so the saving is that data's load
in the logic behind the macros. With the weight words left at zero, as the
run first stood, both levels read 19.746 mW, so the logic's part depends on
what the macros hold and is small either way.

The macros' part is an estimate. In release 1.0 each weight macro is
enabled on 1,024 of the 1,247 pixel cycles from one frame start to the next
of the CNN-off frame, once for each formed pixel, as the simulation of
``rmsc`` counts and as the bench's frame spans report. We assume that a
weight macro draws its stated 6 mW in a cycle where it is enabled and
nothing above its idle power in one where it is not, so that the change
saves 12 mW times 1,024 / 1,247, that is 9.85 mW. The share is W x H over
W x H - 1 + 3 W + 32 cycles for a frame with back-to-back lines and the
least vertical blanking: 0.727 for the workload's 4,096 x 8 frames, and
close to 1 for a full-height stripe, where the estimate tends to 12 mW.
With the logic's part the saving in the bench's CNN-off frames is about
10.0 mW, against sign-off's 109.95 mW for the whole CNN-on workload at TT.

Sign-off's power figure does not change with the ECO, since it counts each
macro at its stated power and its workload has the CNN on.

What failed
-----------

The first CNN-off traces on the patched bench held no signal, and the power
stage stopped on 0% of pins annotated. A ``tracing_off`` on the bench's
file, meant to keep the bench out of the trace, also left out the netlist
instantiated inside it; the path matched only when the bench was named by
an absolute path, so the workload runs had passed. The script now traces
the netlist's scope alone and fails when the trace holds no signal.

Not done
--------

- Only the slow corner was analysed. Sign-off reads its drop at TT and
  0.70 V, so the two figures differ by corner as well.
- The simulation has no delays, so glitches are not counted.
- The macros' read data after a cycle without an access is 0 in the model,
  where the real macro's output is undefined.
- The windows are short: one line of the workload and two frames of the
  CNN-off run. Power over a whole frame, blanking included, was not taken.
- OpenSTA puts no switching power on the nets that the macros drive, so
  the read data's wires count only through the pins that they feed.
