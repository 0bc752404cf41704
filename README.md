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

Three levels follow release 1.1 (doc/eco.rst): 55 spare-cell clusters added by
ECO to `rmsc_eco2` as the tape-out database (`rmsc_spare`,
signoff/rmsc_spare.toml), a metal-only fix on it, in which a memory
read's response waits for its handshake to end (`rmsc_metal`,
signoff/rmsc_metal.toml, with its own RTL and bench patches in eco/), and a
second metal-only fix on that, in which COMMIT reads busy while a STATUS
clear waits and a STATUS clear no longer changes a configuration that the
pixel domain holds (`rmsc_metal2`, signoff/rmsc_metal2.toml, with its own patches in eco/).

In run clean_c11 (runs/clean_c11.rst) all five levels were rebuilt on a new
machine from an empty build folder: `make spare` in a clean clone at commit
5a4369c built the first four in 3 hours 25 minutes, and `make metal` the
metal-only fix in 7 minutes with its new held route. One `make signoff
SIGNOFF_FLAGS=--record` in a clean clone at commit 1599eba, inside the
project's folder so that `lock` is judged, judged all five with the command
and our own scripts in 3 hours 5 minutes and exited 0 with no miss listed:
`rmsc` SIGNOFF PASS with 28 checks, `rmsc_eco`, `rmsc_eco2`, `rmsc_spare`
and `rmsc_metal` with 29 each. The first four rows of runs/signoff.csv came
out unchanged; `rmsc_metal`'s new row was first recorded by `signoff run
signoff/rmsc_metal.toml --record` in a second clean clone at the same
commit (SIGNOFF PASS, 29 checks), since the make judges that level last,
and the make's own record of it wrote the same row. The metal-only fix's held route now checks each
round's spliced database afresh and releases or keeps out what the check
names, so it moves no wire but those of its 4 nets and 6 released
neighbours: 9 nets rerouted, masks M1 to M4 and V1 to V3 changed, M5 to M9
unchanged (our mask check; sign-off's `frozen` holds M6 to M9).
**Release 1.3 is commit d887fb8** (run clean_c11), which adds
`rmsc_metal`'s new row to runs/signoff.csv: `signoff run signoff/NAME.toml
--release` in a clean clone at that commit passed for all five
configurations, each into a folder of its own (`rmsc` SIGNOFF PASS with 29
checks, `rmsc_eco`, `rmsc_eco2`, `rmsc_spare` and `rmsc_metal` with 30
each; runs/clean_c11.rst, Release). **Release 1.2 is commit 06a2d7e** (run
clean_c10).

In run clean_c13 (runs/clean_c13.rst) `make metal` rebuilt every earlier
level on a new machine from an empty build folder in 4 hours 23 minutes.
In run clean_c14 (runs/clean_c14.rst) `make metal2` built the second
metal-only fix on the signed-off `rmsc_metal` database: 11 spare cells
wired in, one spare flop on the configuration hold register's gated clock,
no cell added, moved or resized, 28 nets rerouted by the held route. After
a pixel-domain reset its pixel side takes the configuration from any
transfer while it holds none, so a STATUS clear around the reset does not
delay the configuration. `signoff run signoff/rmsc_metal2.toml --record`
gave SIGNOFF PASS with 29 checks and wrote its row of runs/signoff.csv, and
its own scripts passed (timing table, spare, mask and fingerprint checks,
reset and scan simulations, clock report, views, power stage). The level
has no release yet: its release runs, those of the five other
configurations at the same commit, and one `make signoff` of the six levels
did not run.

The level's first layout (run clean_c13) was built at commit 7271014 by
the earlier versions of eco/rmsc_metal2_rtl.patch, eco/rmsc_metal2_bench.patch
and eco/metal2_edit.tcl, which the present ones replace in the same files.
Every ECO script and patch in eco/ is used by the present build.

One item stands open (signoff/pending and Open items below): the spare
level's tie nets are routed by the incremental route, which moved 394
neighbours, since the route that holds every other net's wiring did not
converge there.

Release 1.1 is commit aff689b (runs/clean_c8.rst): `rmsc`, `rmsc_eco` and
`rmsc_eco2` signed off, and its figures stand unchanged in the later runs.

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
are in doc/eco.rst. The column of `rmsc_spare` comes from run clean_c10
(runs/clean_c10.rst), built and signed off at commit fb2dfac, whose figures
run clean_c11 rebuilt and signed off unchanged; that of `rmsc_metal` from
run clean_c11 (runs/clean_c11.rst), built at commit b7860ef and signed off
at 1599eba; that of `rmsc_metal2` from run clean_c14 (runs/clean_c14.rst),
built at the content of commit 151e63d and signed off at ac71f2e.

| target | limit | `rmsc` (clean_c8) | `rmsc_eco` (clean_c8) | `rmsc_eco2` (clean_c8) | `rmsc_spare` (clean_c10) | `rmsc_metal` (clean_c11) | `rmsc_metal2` (clean_c14) |
|---|---|---|---|---|---|---|---|
| pixel clock setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | +30.2 ps | +16.3 ps (from +2.7 ps under the raised capacitance) | +14.7 ps (from +16.3 ps on `rmsc_eco`) | +16.3 ps (from +14.7 ps on `rmsc_eco2`) | +16.3 ps (unchanged from `rmsc_spare`) | +16.3 ps (unchanged from `rmsc_metal`) |
| frozen setup target at SS (specification) | +25 ps | +30.2 ps, met | | | | | |
| ring clock setup, 120 ps uncertainty | WNS >= 0 | +1,621 ps (flow, finished) | +1,616 ps (flow, finished) | +1,617 ps (flow, finished) | +1,616 ps (flow, finished) | +1,616 ps (flow, finished) | met in sign-off `slack` (every mode and corner) |
| hold, every corner and mode, 8 ps uncertainty | >= 0 | +4.4 ps at FF, +7.4 ps at TT, +10.2 ps at SS, both modes | +5.2 ps at FF, +10.5 ps at TT, +13.6 ps at SS, both modes | +5.6 ps at FF, +10.1 ps at TT, +13.0 ps at SS, both modes (`make eco2-timing`) | +5.2 ps at FF, +10.6 ps at TT, +13.7 ps at SS, both modes (`make spare-timing`) | +5.2 ps at FF, +10.6 ps at TT, +13.7 ps at SS, both modes (sign-off `slack`) | +5.2 ps at FF, +10.7 ps at TT, +13.7 ps at SS, both modes (sign-off `slack`) |
| clock-pin slew at TT | 60 ps | 36.9 ps (own clock report) | 37.0 ps (own clock report) | 37.0 ps (own clock report) | 37.0 ps (own clock report) | 36.9 ps (sign-off `clocks`) | 36.9 ps (sign-off `clocks`) |
| slew, capacitance, fanout | Liberty limits | no miss (worst slew 312.9 ps of 320) | no miss (worst slew 286.9 ps) | no miss (worst slew 286.9 ps) | no miss (sign-off `electrical`) | no miss (sign-off `electrical`) | no miss (sign-off `electrical`) |
| throughput | 1000 pixels per kilocycle | 1000 (bench run `workload`) | 1000 | 1000 (patched copy's bench) | 1000 (the functional ECO's bench) | 1000 (doubly patched copy's bench) | 1000 (triply patched copy's bench) |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles | 3 lines + 16 cycles |
| SLVT share | at most 28% | 0.3% of 71,053 cells (own floorplan check) | 0.33% of 65,788 standard cells (own ECO check) | 0.33% of 65,790 (own ECO check) | 0.33% of 66,505 (own spare check) | 0.33% of 66,505 (own spare check) | 0.33% of 66,505 (own spare check) |
| die area | at most 42,400 um2 | 42,358 um2 (291.06 x 145.53 um, fixed) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) | same outline (sign-off `frozen`) |
| starting utilization | 52% | 54.4% after placement, 55.6% routed | 55.6% | 55.6% | 55.8% | 55.8% | 55.8% |
| static IR drop | at most 3% per rail | 1.14% (7.99 mV) at 109.5 mW, fed over the M9 pins | 1.14% (8.00 mV) at 109.9 mW | 1.14% (8.00 mV) at 109.9 mW, with the CNN on in every frame of the workload | 1.14% (8.00 mV) at 109.95 mW | 1.14% (8.00 mV) at 109.95 mW | 1.14% (8.00 mV) at 109.95 mW |
| planned size | 58,346 standard cells (specification, Size) | 58,346 at synthesis | same netlist function | 58,185 at the patched RTL's synthesis | the functional ECO's netlist and 825 spare cells | 58,271 at the doubly patched RTL's synthesis | 58,317 at the triply patched RTL's synthesis |
| cells kept in place by the kit-update ECO | at least 85% | | 65,763 of 65,765 (100.0%); 2 moved | | | | |
| start cells moved by the functional ECO | none | | | 0 of 65,788 (sign-off `frozen` placement, own ECO check); 2 cells added, 106 nets rerouted | | | |
| banned cells after the ECO | none | | none (own ECO check) | none (own ECO check) | none (own spare check) | none (own spare check) | none (own spare check) |
| weight macro reads in a CNN-off frame | ring reads only | | | 0 with no ring access, equal to the ring reads with them (bench runs `eco2_cnn_off`, `eco2_ring_off`) | same RTL as `rmsc_eco2` | same | same |
| weight access in a CNN-off frame | within the handshake bound | | | macros reached within 1.981 ring cycles of the sampling edge, against 2 (bench run `eco2_ring_off`) | same RTL as `rmsc_eco2` | same | same |
| clock tree (specification, Clock tree) | own targets | every target met; skew with the macros 60.3, 55.7 and 54.9 ps at SS, TT and FF against 95, 70 and 60 | every target met; 62.7, 58.5 and 57.5 ps | every target met; 62.2, 58.1 and 57.0 ps | every target met; 62.8, 58.6 and 57.6 ps | every target met; 62.2, 58.1 and 57.0 ps; 37.0 ps clock-pin slew (own clock report) | every target met; 62.9, 58.7 and 57.7 ps (own clock report) |
| spare clusters (plan: about 60 on a 20 um grid over the logic's rows) | 13 spares and 1 or 2 tie cells each | | | | 55, none in the empty south-west or on a macro; farthest cell centre 3.51 um from its point (own spare check) | 1 spare used, 714 left (own spare check) | 12 spares used, 703 left (own spare check) |
| start cells moved or removed by an ECO of these levels | none | | | | 0 of 65,790 (sign-off `frozen`, goal `spare_start_cells_moved`); 825 cells added, 504 nets rerouted (110 of them tie nets) | 0 added, removed, resized or moved (sign-off); 9 nets rerouted (the held route drew 4 edited nets and 6 released neighbours) | 0 added, removed, resized or moved (sign-off); 28 nets rerouted (the held route drew 25 edited nets and 4 released neighbours) |
| masks changed by the metal-only fix | metal and via layers only | | | | | M1 to M4 and V1 to V3 (own mask check, `make check-masks`); M5 to M9 and their vias unchanged (own mask check; sign-off `frozen` holds M6 to M9) | M1 to M4 and V1 to V3 against `rmsc_metal` (own mask check, `make check-masks-metal2`); sign-off `frozen` holds M6 to M9 |
| a read's response at the ring (interface specification) | 7 ring cycles, no retry after it | | | | | bench runs `metal_next_access`, `metal_phase`, `metal_reset_wait` pass (doc/verification.rst) | same RTL as `rmsc_metal` |
| COMMIT busy and STATUS clears (interface specification, Configuration transfer and Resets) | STATUS reads 0 from the first not-busy COMMIT read; a STATUS clear changes no configuration that the pixel domain holds and does not delay one after a pixel reset | | | | | | bench runs `metal2_status_clear`, `metal2_ring_reset_clear`, `metal2_reset_clear` pass (doc/verification.rst) |

## Using the repository

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make, jq and flock, with the ASAP7 platform
of OpenROAD-flow-scripts in `$FLOW_HOME`.

The test that CI runs:

    make -j3 test

It runs the bench with coverage and mutants, writes the kit update's files
with their banned-cell check, checks the locked limits of the six sign-off
configurations, runs the four-state reset simulation of release 1.0's RTL,
applies the functional ECO's patches and then those of the two metal-only
fixes, runs
each patched copy's bench and reset simulation (the spare level's bench is
the functional ECO's), builds the flow through placement and runs the early
sign-off of the placed database and our floorplan check. The three groups
run side by side. The lock check needs the locked limits where the sign-off
command looks for them: in a clone without them `signoff run --only lock`
judges nothing and fails, and `make test` with it (run clean_c14).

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

`make spare` builds the tape-out database into build/rmsc_spare/ from the
functional ECO's in the stages `spare_edit`, `spare_groute`, `kit_route`,
`kit_fix` and `kit_finish`, and `make metal-src`, `metal-synth` and `metal`
build the doubly patched copy, its synthesis and the metal-only fix into
build/rmsc_metal/ in the stages `metal_edit`, `metal_route` (the held
route), `kit_route` and `kit_finish` (doc/eco.rst). `make spare-timing`,
`check-spare`, `check-fingerprint`, `spare-picture`, `metal-timing`,
`check-metal`, `check-masks` and `check-fingerprint-metal` are their timing
tables and own checks; `views-spare` and `views-metal` write their views
with the spare map. `make metal2-src`, `metal2-synth` and `metal2` build the
triply patched copy, its synthesis and the second metal-only fix into
build/rmsc_metal2/ in the stages `metal2_edit`, `metal2_route` (the held
route) and `kit_finish`, and `metal2-timing`, `check-metal2`,
`check-masks-metal2`, `check-fingerprint-metal2` and `views-metal2` are its
timing table, own checks and views.

`make signoff` builds everything that is not up to date and judges the
six levels, two at a time, with detailed routes under a lock of their
own. For the first three levels it runs the command on `signoff/rmsc.toml`, our floorplan check, the scan
shift simulation, the four-state reset simulation, the clock report
(insertion, skew and clock-pin slew against the specification's targets) and
the views, then the same for the kit-update ECO with `signoff/rmsc_eco.toml`
and `make check-eco`, and for the functional ECO with
`signoff/rmsc_eco2.toml`, `make check-eco2` and the patched RTL's reset
simulation; for `rmsc_spare` `signoff/rmsc_spare.toml`, the base-layer
fingerprint against the committed one (signoff/rmsc_spare.fingerprint),
`make check-spare` and the timing table; and for `rmsc_metal`
`signoff/rmsc_metal.toml`, the fingerprint, `make check-metal`, `make
check-masks`, the timing table and the doubly patched RTL's reset
simulation; and for `rmsc_metal2` the same with `signoff/rmsc_metal2.toml`
and the triply patched RTL, each level with its scan shift simulation, clock report, views
and power stage. Every check runs even when an earlier one fails, and the
failed ones are listed at the end. `make signoff SIGNOFF_FLAGS=--record`
also renews runs/signoff.csv. The design is flat, so sign-off timing is the
flat timing.

| folder | contents |
|---|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and our macro models |
| model/ | the reference model and the generator of tests/cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/, blocks/rmsc/ | the Tcl flow and the block's setup, floorplan, clock and ECO files |
| eco/ | the kit update and its ECO, the functional ECO (patches, design file, edit stage), the spare cells and the two metal-only fixes (patches, edit and route stages) |
| signoff/ | the sign-off configurations and the locked limits |
| scripts/ | our own checks (scan shift, reset simulation, floorplan, clock report, ECO, spares, base-layer fingerprint, changed masks) and a per-net wiring comparison of two DEF files |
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
  `power-eco`, `power-eco2`, `power-spare`, `power-metal`, `power-metal2`) simulates the
  bench on each final netlist (runs/power_activity.rst); in run clean_c11
  it ran for all five levels (the metal level's ahead of the record, in
  the checkout, at the same content; runs/clean_c11.rst), and in run
  clean_c14 for `rmsc_metal2` (60.91 mW at SS on the workload, 8.69 mV
  worst drop; runs/clean_c14.rst).
- Detailed routing takes 50 minutes and 26.4 GB at 8 threads (run
  clean_c8), and every ECO route walks the whole die again in its first
  pass (the frozen flow's ECO stage took 32 minutes for 32 changed nets,
  the kit-update ECO's route 31 minutes for 318, the functional ECO's
  route 29 minutes for 7, the spare level's 31 minutes for its 110 tie
  nets). The plan's "the two new routes take minutes" holds only for the
  metal-only fix's held route (4 rounds in 278 s, run clean_c11).
- `rmsc_metal2` is signed off but not released, and `make signoff` has not
  judged the six levels together (run clean_c14). Its held route needed a
  fence round its windows and gives a released neighbour that meets a net
  which may not be released its start wiring back (doc/eco.rst, Second
  metal-only fix); the spare level's held route was not tried again with
  these.
- The spare level's tie nets are routed by the incremental route, which
  moved 394 neighbours (504 nets rerouted in all), and not by the route
  that holds every other net's wiring: that route did not converge in five
  attempts, the last with the metal level's releasing route (28 markers
  after six rounds, 74 neighbours released; doc/eco.rst, Spare cells;
  signoff/pending, row `spare_route_held`).
- The router's checker inside the held route's session does not report
  every rule between routed nets and held special wiring (four
  corner-spacing markers on M2 and M3 in run clean_c10, seen only by
  sign-off). The metal level's held route therefore checks each round's
  spliced database afresh and releases six held signal nets and keeps four
  places out (doc/eco.rst, Metal-only fix). The miss is the checker's with
  the neighbours as special wiring, not the router's passes': run in the
  held route's own session after its route, the checker found 0 markers in
  the box where the fresh check of the spliced database found 22, 4 naming
  a routed net (`scripts/held_session_check.py`, run clean_c12); which of
  its rules passes over special wiring was not traced.
- One `make signoff SIGNOFF_FLAGS=--record` from an empty build folder in
  a clean clone (run clean_c12) built and judged all five levels in 6 hours
  20 minutes, exit 0, no miss listed, runs/signoff.csv unchanged; it fits
  one eight-hour session but not the six working hours once a session's
  first hour is spent elsewhere (runs/clean_c12.rst).
- The functional ECO's route rewired 106 nets for the 7 whose pins changed,
  and its worst SS setup read 1.6 ps lower than in the editing session
  (+14.7 against +16.3 ps); the net behind that was not traced.
- The CNN-off power saving of `rmsc_eco2` is an estimate, since sign-off
  counts each macro at a fixed figure on a workload with the CNN on: the
  macros' part 9.85 mW (12 mW times the 1,024 of 1,247 cycles of the bench's
  CNN-off frame that used to read), the logic's 0.18 mW at SS from the power
  stage on a CNN-off run (runs/power_activity.rst).
- The lowest hold slack of the frozen database is +4.4 ps at FF, on the
  phase-detect macro's address pin. Hold inside a block can read a few ps
  worse in a parent's flat timing than alone, and the block keeps no
  allowance for that beyond the 8 ps hold uncertainty, so the parent should
  time it flat (doc/integration.rst, Open items).
- The interface lists known limitations of the RTL found by reading it
  (doc/interface.rst, Known limitations). Release 1.0 keeps all of them, and
  `rmsc_eco2` removes only the weight reads of CNN-off pixels,
  `rmsc_metal` the retry after a read's response, and `rmsc_metal2` the
  two on STATUS clears.
