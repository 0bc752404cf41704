Clean-checkout run with repeated macro feeds
============================================

``make signoff SIGNOFF_FLAGS=--record`` in the project's own checkout at
commit 742a60f, with an empty build folder, 8 threads for every OpenROAD
stage and ``CNN_CHANNELS`` = 3. It is one uninterrupted run of both levels:
the frozen database ``rmsc`` from synthesis to GDS and its sign-off, then
the kit-update ECO ``rmsc_eco`` on it and its sign-off, with our own checks
on both. The flow is that of the tree trial with repeated macro feeds
(feed_trial.rst, merged at 9c6d8a9), with one change in the ECO stage
(commit 742a60f): its setup swaps now run to +30 ps at SS, 5 ps beyond the
frozen setup target, and its hold buffers may not take SS setup below
+27 ps. The trial had swapped only up to the target and ended 0.2 ps under
it once the stage's own edits were routed.

Stages
------

Slack is the flow's own (OpenSTA, 5% OCV, the committed constraints): SS
setup on ``pix_clk`` and FF hold, in ps. Before the ECO stage the
parasitics are the placement estimate, from it on the extraction.

=============== ========= ========= ========= ====== ==================================================
stage           time      SS setup  FF hold   overf. notes
=============== ========= ========= ========= ====== ==================================================
synthesis       131 s                                 58,346 cells at sign-off's count, netlist equal to clean_c6's
floorplan       86 s
placement       586 s     +5.3      -9.4             54.4% utilization
clock tree      445 s     +50.5     +9.9             24 feed repeaters, no macro delay buffer
global route    229 s     -14.3     +10.0     0      TNS -249.1 ps on the estimate
detailed route  2,923 s   +50.5     +9.9      0      0 violations after 6 passes, peak 26.4 GB
ECO stage       1,794 s   +30.5     +5.1             -7.3 and -0.8 before; 22 swaps, 16 new cells; peak 27.6 GB
finished        229 s     +30.2     +4.4      0      extracted again from the ECO database; SS hold +10.2 ps
=============== ========= ========= ========= ====== ==================================================

From the tree stage on, every figure equals the tree trial's to the last
digit: router passes 26,495, 4,820, 3,635, 74, 1 and 0, and the ECO stage's
route 384, 363, 362, 2, 1, 1 and 0. The placement differs from clean_c6's in
the orientation of one cell (``_092249_``, FN against N), which changed no
later figure. Synthesis, placement and the tree stage ran beside a PDNSim
session of 4 threads and the CI test, which explains their longer times.

The ECO stage's swaps reached +30.5 ps, its 15 hold buffers and one slew
buffer (on a line-buffer scan input) took nothing from it, and the route of
its 32 changed nets cost 0.3 ps.

Sign-off of ``rmsc``
--------------------

``signoff run signoff/rmsc.toml -j 8 --record`` (signoff 1.6d, from ``make
signoff``) took 15 minutes and ended::

    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8182.9 wire_length_um=5.5486e+05 power_mw=109.48 period_ns=1 setup_slack_ns=0.030193 hold_slack_ns=0.004442 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack in sign-off, in ps (build/signoff/rmsc/report.json):

====== ====== ========= ======= ============ ============
mode   corner setup     hold    output setup output hold
====== ====== ========= ======= ============ ============
func   SS     +30.2     +10.2   +413.8       +76.3
func   TT     +262.7    +7.4    +446.7       +49.8
func   FF     +377.2    +4.4    +465.2       +35.5
shift  SS     +238.8    +10.2   +6,624       +76.3
shift  TT     +434.7    +7.4    +6,688       +49.8
shift  FF     +545.1    +4.4    +6,727       +35.5
====== ====== ========= ======= ============ ============

The frozen setup target of +25 ps at SS (specification, Frozen setup
target) is met with 5.2 ps to spare. The flow's finish report agrees with
sign-off to the digit (SS setup +30.2, FF hold +4.4, SS hold +10.2). The
worst FF hold path ends on the phase-detect macro's address pin
(``u_pdaf_map.u_ram.u_macro/addr_in[1]``). No pin is over a slew,
capacitance or fanout limit; the worst slew is 312.9 ps against 320.
Static drop reads 1.14% (7.96 mV on ``VDD``, 7.99 mV on ``VSS``) at
109.5 mW on the workload's activity, fed over the 14 M9 pin shapes of each
rail; the flow's own estimate reads 31.3 and 32.7 mV (see Open). The drc
deck ran on 90 of the 450 windows, and 40,703 markers in 14 rules that stock
blocks break too were not judged. The mutant check passes with one survivor
(104, the pixel reset held at 0 in the window's stage-4 clock-gate enable).
The five checks that were not applicable have the reasons given in
clean_c3.rst; ``lock`` was judged and passed.

Own checks on ``rmsc``
----------------------

================ ======================================================== =======
check            result                                                   verdict
================ ======================================================== =======
floorplan check  fixed outline, die area 42,358 um2, SLVT 0.3% of 71,053   pass
scan shift       16 chains, longest 454 flops                              pass
reset simulation four-state, 1,742 pixel and 431 ring edges checked        pass
clock report     every target at every corner, see below                   pass
views            GDS, LEF, netlist, Liberty and SPEF at SS, TT, FF, SDC   written
================ ======================================================== =======

Clock report of the finished database (``make clock-report``), in ps:

=================================== ============== ============== ============== ===============
figure (ps), target                 SS             TT             FF             clean_c6
                                                                                 SS / TT / FF
=================================== ============== ============== ============== ===============
``pix_clk`` registers               289.5-349.8    219.3-275.0    180.1-235.0
``pix_clk`` macros                  304.5-339.7    231.3-259.1    191.0-214.3
register skew (85, 65, 60)          60.3           55.7           54.9           63.5/51.2/50.2
skew with the macros (95, 70, 60)   60.3           55.7           54.9           103.2/74.5/65.1
latest register (390, 300, 255)     349.8          275.0          235.0          363.7/277.5/236.0
clock-pin slew at TT (54)                          36.9                          38.9
``ring_clk`` register skew (35,     18.5           10.7           13.2           14.7/12.9/15.5
25, 20)
``ring_clk`` latest register (270,  255.8          189.7          156.3
200, 165)
=================================== ============== ============== ============== ===============

The macros lie inside the registers' span at every corner, so the skew
with the macros equals the register skew. The worst clock-pin slew is at
line-buffer bank 0's clock pin.

Kit-update ECO
--------------

``make signoff`` then built the ECO from this database (``kit_extract`` 30
s, ``kit_eco`` 194 s, ``kit_route`` 1,639 s at a peak of 27.1 GB, then
``kit_fix`` and ``kit_finish``) and signed it off. doc/eco.rst gives the
changes and the before and after table; in short, in ps:

====================================== ========= ======= ========
step                                   SS setup  SS hold FF hold
====================================== ========= ======= ========
frozen database, raised capacitance    +2.7      +13.2   +5.6
ECO session, after setup sizing        +15.5     +13.2   +5.6
routed ECO, extracted (``kit_fix``)    +16.3     +13.6   +5.2
sign-off of ``rmsc_eco``               +16.3     +13.6   +5.2
====================================== ========= ======= ========

The route of the 318 changed nets ended clean after five passes (1,597,
277, 246, 1, 0), and ``kit_fix`` listed no swap. Sign-off ended::

    SIGNOFF PASS rmsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks on the ECO database passed: ``check-eco`` (no banned cell,
65,763 of 65,765 standard cells in place, macros in place, SLVT 0.33%), the
scan shift simulation, and the clock report (skew with the macros 62.7, 58.5
and 57.5 ps at SS, TT and FF). ``eco-kit-timing`` and ``views-eco`` ran.
``build/signoff/failed`` was empty at the end of ``make signoff``, which
exited 0 after 3 hours 9 minutes.

Release
-------

With the record, runs/signoff.csv and the pictures committed (f144266), the
release bars ran on both configurations, 7 jobs each, side by side, into
folders of their own outside the build folder. Both judged ``record``
against the committed figures and ended::

    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of the ``make signoff`` run above. Commit f144266
is release 1.0.

Open and unchecked
------------------

- The flow's own static drop estimate (31.3 and 32.7 mV at SS on OpenSTA's
  default activity) differs from sign-off's (8.0 mV) through the activity
  (ir_drop_c7.rst); the finish stage was not changed.
- The placement differs from clean_c6's in one cell's orientation at the
  same inputs and thread count, while synthesis and the later stages
  repeated. Three other processes shared the machine during placement.
- The lowest hold slack is +4.4 ps at FF on the phase-detect macro's
  address pin; a parent's flat timing was not run.
- The views were written and listed, not read back into a parent.
