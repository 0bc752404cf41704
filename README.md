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

Both databases are **signed off** by the command, and release 1.0 has
**not** been made. The frozen database `rmsc` (run clean_c6: `make signoff
SIGNOFF_FLAGS=--record` from an empty build folder in the project's own
checkout at commit e1241b0) ended SIGNOFF PASS with 28 checks passed and
`lock` judged. The kit-update ECO `rmsc_eco` on it (ECO scripts of commit
32c9560, `make signoff-eco SIGNOFF_FLAGS=--record`) ended SIGNOFF PASS with
29 checks passed. Our own floorplan check, scan shift simulation, four-state
reset simulation and ECO checks pass; our own clock report misses its skew
target with the macros on both databases (open items), so the release,
which needs every own check to pass, waits. The flow at this commit has a
changed tree stage (repeaters on long macro clock feeds, commit 9c6d8a9):
its trial meets every clock target on its routed database, but it has not
been finished or signed off, so the figures below are those of the flow of
commit e1241b0.

## Targets and results

Figures of `rmsc` come from the sign-off of run clean_c6 (commit e1241b0,
runs/clean_c6.rst), those of `rmsc_eco` from the sign-off of the ECO on that
database (commit 32c9560, doc/eco.rst), unless the row names another source.

| target | limit | `rmsc` (sign-off, clean_c6) | `rmsc_eco` (sign-off, ECO on clean_c6) |
|---|---|---|---|
| pixel clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +28.3 ps | +15.2 ps (from -0.1 ps under the raised capacitance) |
| frozen setup target at SS (specification) | +25 ps | +28.3 ps, met | |
| ring clock setup, 120 ps uncertainty | WNS >= 0 | +1,621 ps (flow, finished) | +1,617 ps (flow, finished) |
| hold, every corner and mode, 8 ps uncertainty | >= 0 | +5.2 ps at FF, +8.6 ps at TT, +11.2 ps at SS, both modes | +6.0 ps at FF, +10.2 ps at TT, +13.1 ps at SS, both modes |
| clock-pin slew at TT | 60 ps | 38.9 ps (own clock report) | 39.0 ps (own clock report) |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 312.8 ps of 320) | no miss (worst slew 287.7 ps of 320) |
| throughput | 1000 pixels per kilocycle | 1000 (bench run `workload`) | 1000 |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles |
| SLVT share | at most 28% | 0.3% of 71,268 cells | 0.35% of 65,995 standard cells (own ECO check) |
| die area | at most 42,400 um2 | 42,358 um2 (291.06 x 145.53 um, fixed) | same outline (sign-off `frozen`) |
| starting utilization | 52% | 54.4% after placement, 55.7% routed | 55.7% |
| static IR drop | at most 3% per rail | 1.14% (7.99 mV) at 109.4 mW, fed over the M9 pins | 1.14% (8.00 mV) at 109.9 mW |
| planned size | 58,346 standard cells (specification, Size) | 58,346 at synthesis | same netlist function |
| cells kept in place by the ECO | at least 85% | | 65,978 of 65,980 (100.0%); 15 added, 86 resized or swapped in place, 2 moved, 0 removed |
| banned cells after the ECO | none | | none (own ECO check) |
| clock tree (specification, Clock tree) | own targets | every target met but the skew with the macros: 103.2, 74.5 and 65.1 ps at SS, TT and FF against 95, 70 and 60 | the same miss: 104.9, 75.9 and 67.6 ps |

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
database in the stages `kit_extract`, `kit_eco`, `kit_route`, `kit_fix` and
`kit_finish` (doc/eco.rst), `make eco-kit-timing` times both databases in every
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

- Our clock report misses the skew target with the macros on both signed-off
  databases (103.2 ps at SS against 95 on `rmsc`). The tree stage had hung
  the clock buffer of line-buffer banks 0 and 1 on a tree net about 280 um
  away; the routed wire broke the slew limit, and the ECO stage's slew
  buffer on it clocked the two banks 61 ps early (runs/clean_c6.rst). The
  tree stage now puts repeaters on long macro feeds (commit 9c6d8a9). Its
  trial from clean_c6's placement meets every clock target on the routed
  database (skew with the macros 60.4, 56.3 and 55.5 ps at SS, TT and FF;
  runs/feed_trial.rst), and its ECO stage put no buffer on a clock net. Its
  finished database reads +24.8 ps of SS setup in the flow, 0.2 ps under
  the frozen setup target of +25 ps. Its sign-off and kit-update ECO are
  the next run, and release 1.0 waits for them.
- `make signoff` of this state ran in two parts: the frozen level at commit
  e1241b0, then, after the ECO scripts were changed (commit 32c9560), the
  ECO level through the same make targets (`signoff-eco`, `eco-kit-timing`,
  `scan-sim-eco`, `clock-report-eco`, `views-eco`). One uninterrupted
  `make signoff` from a clean checkout is still to be run.
- The kit-update ECO's route on the clean_c5 database twice left 252
  violations that the router's passes did not change (doc/eco.rst); on the
  clean_c6 database the same stage routed clean in seven passes, so the
  cause was not found.
- The ECO session times the nets that it changes with their pins' load
  alone; its +15.7 ps of SS setup became +15.2 ps on the routed ECO, and
  -15.3 ps in the first attempt, whose repeaters were hold cells. The
  `kit_fix` stage now times the routed ECO before its finish, but it can
  only swap flavours.
- The flow's own static drop estimate (31 to 33 mV) and sign-off's (8.0 mV)
  differ by more than power, activity and voltage explain
  (runs/ir_drop_c3.rst). Sign-off's layer resistances and its own layout
  database give the flow's session the same drop, so the gap lies in the
  power and the source set-up; its cause was not found.
- Detailed routing takes 51 minutes and 26.5 GB at 8 threads on the machine
  of run clean_c6 (1.9 hours on the one before), and every ECO route walks
  the whole die again in its first pass (40 minutes for 66 nets in the
  frozen flow's ECO stage, 31 minutes for 311 nets in the kit-update ECO).
- The interface lists known limitations of the RTL found by reading it
  (doc/interface.rst, Known limitations); none is changed after the freeze.
