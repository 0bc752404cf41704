Clean-checkout run with delayed macro clocks
============================================

``make finish`` and then ``make signoff SIGNOFF_FLAGS=--record`` in the
project's own checkout at commit e1241b0, with an empty build folder on a
newly laid machine, 8 threads for every OpenROAD stage, ``CNN_CHANNELS`` = 3.
The flow is that of run clock_c6 (the tree stage's delay buffers ahead of
early macro clock buffers). Every stage gave clock_c6's figures again to the
last digit (tree +51.9 and +9.9 ps with 2,037 + 19 hold buffers, global
route +3.3 and +1.9 ps, router passes 26,455, 4,742, ..., 107, 0, ECO stage
-1.5 to +25.8 ps with the same 37 swaps and 33 new cells), so the flow
repeats at a fixed thread count on another machine too. This machine ran
each stage 2.2 to 3.5 times faster.

Stages
------

Slack is the flow's own (OpenSTA, 5% OCV, the committed constraints): SS
setup on ``pix_clk`` and FF hold, in ps. Before the ECO stage the
parasitics are the placement estimate, from it on the extraction.

=============== ========= ========= ========= ====== ==================================================
stage           time      SS setup  FF hold   overf. notes
=============== ========= ========= ========= ====== ==================================================
synthesis       74 s                                  58,357 cells (Yosys count; sign-off counts 58,346)
floorplan       63 s
placement       385 s     +5.3      -9.4             54.4% utilization
clock tree      326 s     +51.9     +9.9             2,037 + 19 hold buffers, 5 macro delay buffers
global route    190 s     +3.3      +1.9      0
detailed route  3,040 s   +44.8     +5.8      0      0 violations after 5 passes, peak 26.5 GB
ECO stage       2,439 s   +25.8     +5.2             -1.5 and -3.5 before; 37 swaps, 33 new cells; peak 28.1 GB
finished        267 s     +28.3     +5.2      0      0  extracted again from the ECO database; SS hold +11.2 ps
=============== ========= ========= ========= ====== ==================================================

The ECO stage's route of its 66 changed nets took most of its time: its
first pass walked the whole die and left 461 violations, the next passes
351, 354, 2, 1, 1 and 0.

Sign-off
--------

``signoff run signoff/rmsc.toml -j 8 --record`` (signoff 1.6d, from ``make
signoff``) took 22 minutes and ended::

    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8198.9 wire_length_um=5.5493e+05 power_mw=109.43 period_ns=1 setup_slack_ns=0.028306 hold_slack_ns=0.005182 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in sign-off, in ps (build/signoff/rmsc/report.json):

====== ====== ========= ======= ============ ============
mode   corner setup     hold    output setup output hold
====== ====== ========= ======= ============ ============
func   SS     +28.3     +11.2   +428.8       +61.5
func   TT     +275.0    +8.6    +457.7       +40.3
func   FF     +390.4    +5.2    +473.0       +27.8
shift  SS     +224.4    +11.2   +6,637       +61.5
shift  TT     +423.3    +8.6    +6,698       +40.3
shift  FF     +534.7    +5.2    +6,735       +27.8
====== ====== ========= ======= ============ ============

The frozen setup target of +25 ps at SS (specification, Frozen setup
target) is met: sign-off reads +28.3 ps, 3.3 ps above clean_c5's +24.95.
The flow's finish report agrees with sign-off to 0.1 ps (SS setup +28.3,
FF hold +5.2, SS hold +11.2). No pin is over a slew, capacitance or fanout
limit at any corner; the worst slew is 312.8 ps against 320 at SS. Static
drop reads 1.14% (7.96 mV on ``VDD``, 7.99 mV on ``VSS``) at 109.4 mW, fed
over the 14 M9 pin shapes of each rail; the flow's own estimate reads 31.3
and 32.7 mV. The two differ in where the worst point lies as well as in
size: sign-off's is at the phase-detect macro's pin, (91.6, 11.9) um, on
109.4 mW at TT; the flow's is on the M1 rails of standard cells at (165.4,
5.1) um, near the south edge, on 155 mW at SS and 0.63 V, with an average
drop of only 5.0 mV (build/rmsc/reports/6_final_drop_VDD.csv). The flow's
figure is thus a local peak; its cause was not looked into further. The drc deck ran on 90 of the 450 windows, and 40,540 markers
in 14 rules that stock blocks break too were not judged. ``record`` wrote 15
figures to runs/signoff.csv. The five checks that were not applicable have
the reasons given in clean_c3.rst; ``lock`` was judged and passed.

Own checks
----------

================ ======================================================== =======
check            result                                                   verdict
================ ======================================================== =======
floorplan check  fixed outline, die area 42,358 um2, SLVT 0.3% of 71,268   pass
scan shift       16 chains, longest 454 flops                              pass
reset simulation four-state, 1,742 pixel and 431 ring edges checked        pass
clock report     skew with the macros missed at every corner, see below   fail
views            GDS, LEF, netlist, Liberty and SPEF at SS, TT, FF, SDC   written
================ ======================================================== =======

Clock report of the finished database (``make clock-report``), in ps:

=================================== ============== ============== ============== ===================
figure (ps), target                 SS             TT             FF             routed, before the
                                                                                 ECO stage (SS)
=================================== ============== ============== ============== ===================
``pix_clk`` registers               300.2-363.7    226.3-277.5    185.8-236.0    300.2-361.6
``pix_clk`` macros                  260.5-328.3    203.0-249.4    170.9-206.8    291.3-326.4
register skew (85, 65, 60)          63.5           51.2           50.2           61.3
skew with the macros (95, 70, 60)   103.2          74.5           65.1           70.3
latest register (390, 300, 255)     363.7          277.5          236.0          361.6
clock-pin slew at TT (54)                          38.9
``ring_clk`` register skew          14.7           12.9           15.5
=================================== ============== ============== ============== ===================

Every register, insertion and slew target is met; the skew with the macros
is missed at every corner, by 8.2, 4.5 and 5.1 ps. On the routed database
before the ECO stage (runs: clock_c6) it met its targets. The miss comes
from one edit of the ECO stage: its slew repair put a buffer
(``slewbuf_eco_1``, BUFx12) halfway along the wire from the tree net
``clknet_1_1_0_pix_clk`` to ``clkbuf_macro_2``, the clock buffer of
line-buffer banks 0 and 1. That buffer sits at (25.8, 143.9) um, beside the
banks on the north edge, and the tree stage had hung it on a net whose
driver lies at (213.2, 54.5) um, about 280 um away, because that far feed's
estimated wire delay brought the banks nearest the register mean. The
routed wire broke the slew limit at the buffer's input, and once the slew
buffer cut it, banks 0 and 1 were clocked 61 ps earlier (322.4 and 321.1 ps
before the ECO stage, 261.7 and 260.5 ps after, at SS); the other nine
macros moved by less than 3 ps. Setup and hold at sign-off pass with it.

The cause is the tree stage's choice of a far feed as a source of delay.
The next flow change takes only feeds whose driver lies near the macro
buffer and gets the lateness from the delay buffers; it needs a full run
from the tree stage.

Views
-----

``make views`` wrote the hand-off views of the signed-off database into
build/rmsc/views/: rmsc.gds, rmsc.lef, rmsc.v, rmsc_SS.lib, rmsc_TT.lib and
rmsc_FF.lib (each in a session with its corner alone), rmsc_SS.spef,
rmsc_TT.spef and rmsc_FF.spef, rmsc_func.sdc, rmsc_shift.sdc and
rmsc_scan_chains.txt. They are not committed. They were listed, not read
back into a parent.
