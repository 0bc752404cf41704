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

Both databases are **signed off**, and this is **release 1.0**. Run
clean_c7 (runs/clean_c7.rst) built both from an empty build folder in the
project's own checkout at commit 742a60f with one `make signoff
SIGNOFF_FLAGS=--record`: the frozen database `rmsc` ended SIGNOFF PASS with
28 checks passed and `lock` judged, the kit-update ECO `rmsc_eco` on it
SIGNOFF PASS with 29 checks passed, and every own check passed on both
(floorplan check, scan shift simulation, four-state reset simulation, clock
report, ECO checks, views). `signoff run signoff/rmsc.toml --release` and
`signoff run signoff/rmsc_eco.toml --release`, each with its own `--out`,
then ran at commit f144266, which adds only the run's record, the renewed
runs/signoff.csv and the layout pictures to 742a60f, and ended SIGNOFF PASS
with 29 and 30 checks passed and `record` judged. **Release 1.0 is commit
f144266** (tag `v1.0`); signoff/pending is empty.

## Targets and results

Every figure comes from run clean_c7 at commit 742a60f: `rmsc` from its
sign-off (runs/clean_c7.rst), `rmsc_eco` from the sign-off of the ECO on
that database (doc/eco.rst), unless the row names another source.

| target | limit | `rmsc` (clean_c7) | `rmsc_eco` (clean_c7) |
|---|---|---|---|
| pixel clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +30.2 ps | +16.3 ps (from +2.7 ps under the raised capacitance) |
| frozen setup target at SS (specification) | +25 ps | +30.2 ps, met | |
| ring clock setup, 120 ps uncertainty | WNS >= 0 | +1,621 ps (flow, finished) | +1,616 ps (flow, finished) |
| hold, every corner and mode, 8 ps uncertainty | >= 0 | +4.4 ps at FF, +7.4 ps at TT, +10.2 ps at SS, both modes | +5.2 ps at FF, +10.5 ps at TT, +13.6 ps at SS, both modes |
| clock-pin slew at TT | 60 ps | 36.9 ps (own clock report) | 37.0 ps (own clock report) |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 312.9 ps of 320) | no miss (worst slew 286.9 ps of 320) |
| throughput | 1000 pixels per kilocycle | 1000 (bench run `workload`) | 1000 |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles |
| SLVT share | at most 28% | 0.3% of 71,053 cells (own floorplan check) | 0.33% of 65,788 standard cells (own ECO check) |
| die area | at most 42,400 um2 | 42,358 um2 (291.06 x 145.53 um, fixed) | same outline (sign-off `frozen`) |
| starting utilization | 52% | 54.4% after placement, 55.6% routed | 55.6% |
| static IR drop | at most 3% per rail | 1.14% (7.99 mV) at 109.5 mW, fed over the M9 pins | 1.14% (8.00 mV) at 109.9 mW |
| planned size | 58,346 standard cells (specification, Size) | 58,346 at synthesis | same netlist function |
| cells kept in place by the ECO | at least 85% | | 65,763 of 65,765 (100.0%); 23 added, 90 resized or swapped in place, 2 moved, 0 removed |
| banned cells after the ECO | none | | none (own ECO check) |
| clock tree (specification, Clock tree) | own targets | every target met; skew with the macros 60.3, 55.7 and 54.9 ps at SS, TT and FF against 95, 70 and 60 | every target met; 62.7, 58.5 and 57.5 ps |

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

- The kit-update ECO's route on the clean_c5 database twice left 252
  violations that the router's passes did not change (doc/eco.rst); on the
  clean_c6 and clean_c7 databases the same stage routed clean in seven and
  five passes, so the cause was not found.
- The ECO session times the nets that it changes with their pins' load
  alone; its +15.7 ps of SS setup became +15.2 ps on the routed ECO, and
  -15.3 ps in the first attempt, whose repeaters were hold cells. The
  `kit_fix` stage now times the routed ECO before its finish, but it can
  only swap flavours (in clean_c7 the session's +15.5 ps became +16.3 ps).
- The flow's own static drop estimate (31.3 mV at SS) is four times
  sign-off's (7.96 mV at TT). The cause is the switching activity: OpenSTA's
  default activity puts up to 77 uW on single adder-tree cells, and with the
  bench workload's activity the flow's session reads 8.63 mV (1.37%) at SS
  (runs/ir_drop_c7.rst). The finish stage still uses the default activity,
  since the flow writes no activity file of its own bench yet.
- Detailed routing takes 49 minutes and 26.4 GB at 8 threads (run
  clean_c7), and every ECO route walks the whole die again in its first
  pass (the frozen flow's ECO stage took 30 minutes for 32 changed nets,
  the kit-update ECO's route 27 minutes for 318).
- The lowest hold slack of the frozen database is +4.4 ps at FF, on the
  phase-detect macro's address pin. Hold inside a block can read a few ps
  worse in a parent's flat timing than alone, and the block keeps no
  allowance for that beyond the 8 ps hold uncertainty, so the parent should
  time it flat (doc/integration.rst, Open items).
- The interface lists known limitations of the RTL found by reading it
  (doc/interface.rst, Known limitations); none is changed after the freeze.
