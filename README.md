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
the update is taken as an ECO on the frozen database (`rmsc_eco`). A
functional ECO on that database then leaves the weight macros idle in CNN-off
frames (`rmsc_eco2`).

![routed layout](runs/rmsc_final.png)

The picture shows the finished block: the eight line-buffer macros in one row
along the north edge in four facing pairs, the phase-detect macro on the south
edge, the two weight macros in the east corners, and the logic between them.

All three databases are **signed off**, and this is **release 1.1**. Run
clean_c8 (runs/clean_c8.rst) built them from one build folder that started
empty on a new machine: `make eco-kit` at commit 84ce736 built `rmsc` and
`rmsc_eco` with release 1.0's flow, and one `make signoff
SIGNOFF_FLAGS=--record` in a clean clone at commit 46da0df, inside the
project's folder so that `lock` is judged, found those stages up to date by
content, built `rmsc_eco2` and judged all three levels. `rmsc` ended SIGNOFF
PASS with 28 checks passed, `rmsc_eco` and `rmsc_eco2` with 29 each, and
every own check passed on all three. `signoff run signoff/NAME.toml
--release`, each configuration with its own `--out`, then ran at commit
aff689b, which adds the run's record, the renewed runs/signoff.csv and the
ECO's layout picture, and ended SIGNOFF PASS for all three with `record`
judged. **Release 1.1 is commit aff689b**; signoff/pending is empty.

Two levels follow release 1.1 (doc/eco.rst): spare cells added by ECO to
`rmsc_eco2` as the tape-out database (`rmsc_spare`, signoff/rmsc_spare.toml),
and a metal-only fix on it, in which a memory read's response waits for its
handshake to end (`rmsc_metal`, signoff/rmsc_metal.toml, with its own RTL and
bench patches in eco/). **Neither is signed off yet**, and releases 1.2 and
1.3 are not made: in run clean_c9 (runs/clean_c9.rst) the three released
levels were rebuilt and signed off again to release 1.1's figures, and the
spare stage's route of its tie nets, which holds every other net's wiring,
had not yet ended clean. signoff/pending lists both levels. The patched
bench of `rmsc_metal` passes its 12 entries (doc/verification.rst).

Release 1.0 is commit f144266 (runs/clean_c7.rst). It stays buildable and
signed off as it was: rtl/ and tb/ are those of release 1.0, and the
functional ECO is a set of patches in eco/ that make applies to a copy. Run
clean_c8 rebuilt `rmsc` and `rmsc_eco` to release 1.0's sign-off figures,
digit for digit.

## Targets and results

Every figure comes from run clean_c8 (runs/clean_c8.rst): `rmsc` and
`rmsc_eco` built at commit 84ce736 and signed off at commit 46da0df,
`rmsc_eco2` built and signed off at 46da0df, each from its sign-off unless
the row names another source. The figures of `rmsc` and `rmsc_eco` equal
those of run clean_c7 (release 1.0) to the last digit. The ECOs' own figures
are in doc/eco.rst.

| target | limit | `rmsc` (clean_c8) | `rmsc_eco` (clean_c8) | `rmsc_eco2` (clean_c8) |
|---|---|---|---|---|
| pixel clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +30.2 ps | +16.3 ps (from +2.7 ps under the raised capacitance) | +14.7 ps (from +16.3 ps on `rmsc_eco`) |
| frozen setup target at SS (specification) | +25 ps | +30.2 ps, met | | |
| ring clock setup, 120 ps uncertainty | WNS >= 0 | +1,621 ps (flow, finished) | +1,616 ps (flow, finished) | +1,617 ps (flow, finished) |
| hold, every corner and mode, 8 ps uncertainty | >= 0 | +4.4 ps at FF, +7.4 ps at TT, +10.2 ps at SS, both modes | +5.2 ps at FF, +10.5 ps at TT, +13.6 ps at SS, both modes | +5.6 ps at FF, +10.1 ps at TT, +13.0 ps at SS, both modes (`make eco2-timing`) |
| clock-pin slew at TT | 60 ps | 36.9 ps (own clock report) | 37.0 ps (own clock report) | 37.0 ps (own clock report) |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 312.9 ps of 320) | no miss (worst slew 286.9 ps) | no miss (worst slew 286.9 ps) |
| throughput | 1000 pixels per kilocycle | 1000 (bench run `workload`) | 1000 | 1000 (patched copy's bench) |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles |
| SLVT share | at most 28% | 0.3% of 71,053 cells (own floorplan check) | 0.33% of 65,788 standard cells (own ECO check) | 0.33% of 65,790 (own ECO check) |
| die area | at most 42,400 um2 | 42,358 um2 (291.06 x 145.53 um, fixed) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) |
| starting utilization | 52% | 54.4% after placement, 55.6% routed | 55.6% | 55.6% |
| static IR drop | at most 3% per rail | 1.14% (7.99 mV) at 109.5 mW, fed over the M9 pins | 1.14% (8.00 mV) at 109.9 mW | 1.14% (8.00 mV) at 109.9 mW, with the CNN on in every frame of the workload |
| planned size | 58,346 standard cells (specification, Size) | 58,346 at synthesis | same netlist function | 58,185 at the patched RTL's synthesis |
| cells kept in place by the kit-update ECO | at least 85% | | 65,763 of 65,765 (100.0%); 2 moved | |
| start cells moved by the functional ECO | none | | | 0 of 65,788 (sign-off `frozen` placement, own ECO check); 2 cells added, 106 nets rerouted |
| banned cells after the ECO | none | | none (own ECO check) | none (own ECO check) |
| weight macro reads in a CNN-off frame | ring reads only | | | 0 with no ring access, equal to the ring reads with them (bench runs `eco2_cnn_off`, `eco2_ring_off`) |
| weight access in a CNN-off frame | within the handshake bound | | | macros reached within 1.981 ring cycles of the sampling edge, against 2 (bench run `eco2_ring_off`) |
| clock tree (specification, Clock tree) | own targets | every target met; skew with the macros 60.3, 55.7 and 54.9 ps at SS, TT and FF against 95, 70 and 60 | every target met; 62.7, 58.5 and 57.5 ps | every target met; 62.2, 58.1 and 57.0 ps |

## Using the repository

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, jq and flock, with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test that CI runs:

    make -j3 test

It runs the bench with coverage and mutants, writes the kit update's files
with their banned-cell check, checks the locked limits of the five sign-off
configurations, runs the four-state reset simulation of release 1.0's RTL,
applies the functional ECO's patches and then the metal-only fix's, runs
each patched copy's bench and reset simulation (the spare level's bench is
the functional ECO's), builds the flow through placement and runs the early
sign-off of the placed database and our floorplan check. The three groups
run side by side.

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

`make eco2-src` copies rtl/, tb/, model/ and tests/ to build/rmsc_eco2/src
and applies the functional ECO's patches (eco/rmsc_eco2_rtl.patch,
eco/rmsc_eco2_bench.patch), `make eco2-synth` synthesises the patched RTL
with the unchanged script, and `make eco2` builds the functional ECO into
build/rmsc_eco2/ from the kit-update ECO's database in the stages
`eco2_edit`, `kit_route`, `kit_fix` and `kit_finish` (doc/eco.rst). `make
eco2-timing`, `check-eco2`, `reset-sim-eco2`, `scan-sim-eco2`,
`clock-report-eco2` and `views-eco2` are its timing table and own checks.

`make signoff` builds everything that is not up to date and judges the
three levels: the command on `signoff/rmsc.toml`, our floorplan check, the scan
shift simulation, the four-state reset simulation, the clock report
(insertion, skew and clock-pin slew against the specification's targets) and
the views, then the same for the kit-update ECO with `signoff/rmsc_eco.toml`
and `make check-eco`, and for the functional ECO with
`signoff/rmsc_eco2.toml`, `make check-eco2` and the patched RTL's reset
simulation. Every check runs even when an earlier one fails, and the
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
| eco/ | the kit update and its ECO, and the functional ECO (patches, design file, edit stage) |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | our own checks (scan shift, reset simulation, floorplan, clock report, ECO) |
| doc/ | specification, interface, integration, ECO notes, verification plan, design review |
| runs/ | run records, report excerpts and layout pictures |

The RTL is frozen at commit 2d4a7fb (specification, RTL freeze). One change
followed, with its reason from the kit-update trial: the stage-4 parity
copies of commit 0b57ac4. rtl/ is locked since release 1.0, and the
functional ECO changes a copy only.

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
- The finish stage's own static drop estimate (31.3 mV at SS) still rests
  on OpenSTA's default activity. The power stage (`make power`,
  `power-eco`, `power-eco2`) simulates the bench on each final netlist and
  reads 8.68 to 8.69 mV on `VDD` at SS with the workload's activity, and
  8.66 mV on a CNN-off run (runs/power_activity.rst). It joined `make
  signoff` after release 1.1's recorded run, and its own run there is still
  to come.
- Detailed routing takes 50 minutes and 26.4 GB at 8 threads (run
  clean_c8), and every ECO route walks the whole die again in its first
  pass (the frozen flow's ECO stage took 32 minutes for 32 changed nets,
  the kit-update ECO's route 31 minutes for 318, and the functional ECO's
  route 29 minutes for 7).
- The functional ECO's route rewired 106 nets for the 7 whose pins changed,
  and its worst SS setup read 1.6 ps lower than in the editing session
  (+14.7 against +16.3 ps); the net behind that was not traced.
- The CNN-off power saving of `rmsc_eco2` is an estimate, since sign-off
  counts each macro at a fixed figure on a workload with the CNN on: the
  macros' part 9.85 mW (12 mW times the 1,024 of 1,247 cycles of the bench's
  CNN-off frame that used to read), the logic's 0.18 mW at SS from the power
  stage on a CNN-off run (runs/power_activity.rst).
- The clean_c8 record is two commands on one build folder, not one: the
  stages of `rmsc` and `rmsc_eco` were built by `make eco-kit` and reused by
  the recorded `make signoff` through their content stamps.
- The lowest hold slack of the frozen database is +4.4 ps at FF, on the
  phase-detect macro's address pin. Hold inside a block can read a few ps
  worse in a parent's flat timing than alone, and the block keeps no
  allowance for that beyond the 8 ps hold uncertainty, so the parent should
  time it flat (doc/integration.rst, Open items).
- The interface lists known limitations of the RTL found by reading it
  (doc/interface.rst, Known limitations). Release 1.0 keeps all of them, and
  `rmsc_eco2` removes only the weight reads of CNN-off pixels.
