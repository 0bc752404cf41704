# Lowan-RMSC

Lowan-RMSC is the Quad-Bayer remosaic engine of a camera ISP. It converts one
vertical stripe of a 50 MP Quad-Bayer frame, at most 4096 pixels wide, to
standard Bayer at full resolution, one pixel per cycle of a 1.0 GHz pixel
clock. The ISP carries two instances. Each pixel passes a 7x7 window from six
stored lines, four directional colour-difference estimates with a weighted
median classifier, and a small int8 CNN whose residual corrects the chosen
estimate. Phase-detect pixels are always interpolated. Configuration and the
CNN weights and phase-detect map arrive over a register ring on a 250 MHz
clock.

The block is one flat ASAP7 design with 11 fakeram macros and 58,346 standard
cells at synthesis (`CNN_CHANNELS` = 3), on a fixed die of 291.06 x 145.53 um.
It is built by our own Tcl flow on OpenROAD and Yosys and judged by the
installed `signoff` command. After the first sign-off the kit was updated, and
the update is taken as an ECO on the frozen database (`rmsc_eco`).

![routed layout](runs/rmsc_final.png)

The picture shows the finished block: the eight line-buffer macros in one row
along the north edge in four facing pairs, the phase-detect macro on the south
edge, the two weight macros in the east corners, and the logic between them.

The frozen database `rmsc` is **signed off**: `make signoff
SIGNOFF_FLAGS=--record` in the project's own checkout (run clean_c5, commit
42d9d81) ended SIGNOFF PASS with 28 checks passed and `lock` judged. Our own
clock report missed its skew target with the macros on that database. The
flow at this commit adds delay buffers ahead of early macro clock buffers in
the tree stage; its run clock_c6 meets every clock target on the routed
database and had reached its ECO stage when this commit was made, so the
flow at this commit is **not yet signed off**. The kit-update ECO `rmsc_eco`
is **not signed off**: its detailed route on the clean_c5 database twice
ended with 252 violations that the router's passes left unchanged, so it has
no database yet. The block as a whole is not released, and release 1.0 has
not been made (open items).

## Targets and results

Figures of `rmsc` come from the sign-off of run clean_c5 (commit 42d9d81,
runs/clean_c5.rst). Figures of `rmsc_eco` come from the ECO session of the
same run on the clean_c5 database (commit 43fc9b7, doc/eco.rst), timed before
the changed nets were routed again, so they are not signed off.

| target | limit | `rmsc` (sign-off, clean_c5) | `rmsc_eco` (ECO session, clean_c5) |
|---|---|---|---|
| pixel clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +24.95 ps | +15.5 ps (from -1.2 ps under the raised capacitance) |
| frozen setup target at SS (specification) | +25 ps | +24.95 ps, missed by 0.05 ps | |
| ring clock setup, 120 ps uncertainty | WNS >= 0 | +1,620 ps (flow, finished) | |
| hold, every corner and mode, 8 ps uncertainty | >= 0 | +3.7 ps at FF, +8.8 ps at TT, +10.0 ps at SS, both modes | +5.1 ps at FF in both modes |
| clock-pin slew at TT | 60 ps | 35.3 ps | not timed at TT in the session |
| slew, capacitance, fanout | Liberty limits | no miss | 3 slew or capacitance misses left in the session |
| throughput | 1000 pixels per kilocycle | 1000 (bench run `workload`) | same function |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles | same function |
| SLVT share | at most 28% | 0.3% of 71,246 cells | |
| die area | at most 42,400 um2 | 42,358 um2 (291.06 x 145.53 um, fixed) | same outline |
| starting utilization | 52% | 54.4% after placement, 55.7% routed | |
| static IR drop | at most 3% per rail | 1.14% (7.99 mV) at 109.4 mW, fed over the M9 pins | |
| planned size | 58,346 standard cells (specification, Size) | 58,346 at synthesis | |
| cells kept in place by the ECO | at least 85% | | 0 frozen cells moved or removed; 19 added, 77 resized in place, 8 threshold-voltage swaps |
| clock tree (specification, Clock tree) | own targets | registers met at SS and TT; skew with the macros 115.7 ps at SS (95), 86.3 ps at TT (70) and 72.3 ps at FF (60); run clock_c6 (flow of this commit, routed database before its ECO stage): every target met, skew with the macros 70.3, 51.5 and 50.7 ps | |

## Using the repository

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, jq and flock, with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test that CI runs:

    make -j2 test

It runs the bench with coverage and mutants, writes the kit update's files
with their banned-cell check, checks the locked limits of both sign-off
configurations, runs the four-state reset simulation, builds the flow
through placement and runs the early sign-off of the placed database and our
floorplan check.

`make synth`, `floorplan`, `place`, `cts`, `groute` (global route and
repair), `route` (detailed route and fill), `eco` (the timing ECO on the
routed database: threshold-voltage swaps, hold and slew buffers, changed nets
routed again) and `finish` (extraction and GDS) build the stages into
build/rmsc/, each redone only when the content of its inputs changes. `make
views` writes the hand-off views into build/rmsc/views/: GDS, LEF, netlist,
a Liberty timing model and SPEF for SS, TT and FF (each corner in a session of
its own), the SDC of each mode and the scan chains.

`make eco-kit` builds the kit-update ECO into build/rmsc_eco/ from the frozen
database (doc/eco.rst), `make eco-kit-timing` times both databases in every
corner and mode, `make check-eco` runs our own ECO checks and `make
views-eco` writes the ECO's views.

`make signoff` builds everything that is not up to date and judges both
levels: the command on `signoff/rmsc.toml`, our floorplan check, the scan
shift simulation, the four-state reset simulation, the clock report
(insertion, skew and clock-pin slew against the specification's targets) and
the views, then the same for the ECO with `signoff/rmsc_eco.toml` and
`make check-eco`. Every check runs even when an earlier one fails, and the
failed ones are listed at the end. `make signoff SIGNOFF_FLAGS=--record`
also renews runs/signoff.csv. The design is flat, so sign-off timing is the
flat timing.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and our macro models |
| model/ | the reference model and the generator of tests/cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/, blocks/rmsc/ | the Tcl flow and the block's setup, floorplan, clock and ECO files |
| eco/ | the kit update and its ECO |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | our own checks (scan shift, reset simulation, floorplan, clock report, ECO) |
| doc/ | specification, interface, integration, ECO notes, verification plan, design review |
| runs/ | run records, report excerpts and layout pictures |

The RTL is frozen at commit 2d4a7fb (specification, RTL freeze). One change
followed, with its reason from the kit-update trial: the stage-4 parity
copies of commit 0b57ac4.

## Open items

- The kit-update ECO on the clean_c5 database: the ECO session, its
  placement and its global route ran (doc/eco.rst). Its detailed route of
  the 314 changed nets stopped with DRT-1231 on a flip-flop's data pin; the
  stage's retry (that net's wire removed, route again) then ran and left 252
  violations (metal spacing on M1 and M2, 219 of them) that 62 further
  passes did not change, and a path error lost its report and database. The
  markers' places are not known and their cause was not found. The stage now
  writes the report, gives such violations a second round with the named
  nets' wires removed, and keeps an unclean database for analysis. The
  finish, timing, our own ECO checks, the sign-off and the views of
  `rmsc_eco` have not run. Release 1.0 waits for SIGNOFF PASS on both
  levels.
- The frozen setup target of +25 ps at SS is missed by 0.05 ps (+24.95 ps in
  sign-off of clean_c5). The ECO session on that database reached +15.5 ps
  after the update, so the ECO itself is not blocked by it. In clock_c6 the
  later macro clocks cost 12 ps of SS setup on the extracted wires before
  the ECO stage, whose swaps brought it to +25.8 ps; its finished figure is
  not known yet.
- The clock report of clean_c5 misses the skew target with the macros: the
  earliest macro clock arrives 51 ps before the earliest register at SS
  (115.7 ps of skew with the macros against 95, 86.3 against 70 at TT, 72.3
  against 60 at FF). The tree stage now puts delay buffers ahead of macro
  clock buffers that no feed brings to the register mean (specification,
  Clock tree); run clock_c6 meets every target on its routed database
  (runs/clock_c6.rst). Its finish, sign-off and kit-update ECO have not run.
- The flow's own static drop estimate (31 to 33 mV) and sign-off's (8.0 mV)
  differ by more than power, activity and voltage explain
  (runs/ir_drop_c3.rst). Sign-off's layer resistances and its own layout
  database give the flow's session the same drop, so the gap lies in the
  power and the source set-up; its cause was not found.
- Detailed routing takes 1.9 to 2.4 hours and 26.5 GB at 8 threads (6,720 s
  and five passes in clock_c6), and every ECO route walks the whole die
  again in its first two passes (1.5 hours for 40 nets in clean_c5, about
  70 minutes for 314 nets in the kit-update ECO). A global-route capacity
  adjustment on M2 and M3, whose end-of-line markers dominate the router's
  first pass, is the next change to try; it needs a full run.
- The interface lists known limitations of the RTL found by reading it
  (doc/interface.rst, Known limitations); none is changed after the freeze.
