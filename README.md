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

The block is one flat ASAP7 design with 11 fakeram macros and about 57,000
standard cells (`CNN_CHANNELS` = 3), built by our own Tcl flow on OpenROAD and
Yosys and judged by the installed `signoff` command.

![routed layout](runs/rmsc_final.png)

The picture shows the routed block: the eight line-buffer macros in one row
along the north edge in four facing pairs, the phase-detect macro on the south
edge, the two weight macros in the east corners, and the logic between them.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| pixel clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= +86 ps (frozen target, see the kit-update trial) | +21.1 ps routed and extracted; +1.7 ps under the kit update (no failing endpoint) | runs/clean_c3.rst, runs/trial_r4.rst |
| ring clock, 120 ps uncertainty | WNS >= 0 | +1638 ps routed and extracted | runs/clean_c3.rst |
| hold at FF, 8 ps uncertainty | >= 0 | -5.4 ps (8 endpoints between registers); shift mode -18.0 ps at the scan inputs | runs/clean_c3.rst |
| throughput | 1000 pixels per kilocycle | 1000 | bench run `workload` |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles (margin 2) | bench run `workload` |
| SLVT share | at most 28% | 0.2% routed | runs/clean_c3.rst |
| starting utilization | 52% | 52% (floorplan), 54.3% after placement, 55.4% routed | runs/clean_c3.rst |
| outline | 2:1 | 290.0 x 145.0 um die | runs/clean_c3.rst |
| static IR drop | at most 3% per rail | 1.12% in sign-off at the workload's 108.0 mW, fed over the whole M9 pins; 5.3% in the flow's own estimate at SS and default activity | runs/clean_c3.rst |
| size | about 52,000 cells | 57,039 at first synthesis (`CNN_CHANNELS` = 3); 58,357 with the parity copies | runs/first_synthesis.rst, runs/clean_c3.rst |

The block is **not signed off**: the last `make signoff` ended SIGNOFF OPEN,
with 25 checks passed and slack (hold only) and clocks (clock slew at TT)
open, each under its row in signoff/pending (runs/clean_c3.rst). What is open
is listed below.

## Using the repository

Tools that the project needs: the `signoff` command (the project's sign-off),
OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, GNU make and jq, with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

The test that CI runs:

    make -j2 test

It runs the bench with coverage and mutants, the flow through placement, the
early sign-off of the placed database, and our floorplan check.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `groute` (global
route and repair), `route` (detailed route and fill), `eco` (the metal-free
timing ECO on the routed database), `finish` (extraction, GDS and views) and
`views` build the stages into build/rmsc/, each redone only when the content
of its inputs changes. `make signoff` builds every stage that is not up to
date and runs the full sign-off, then our own checks (floorplan check, scan
shift simulation, four-state reset simulation); `make signoff
SIGNOFF_FLAGS=--record` also renews runs/signoff.csv. The design is flat, so
sign-off timing is the flat timing.

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | the self-checking testbench and our macro models |
| model/ | the reference model and the generator of tests/cases |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/, blocks/rmsc/ | the Tcl flow and the block's setup, floorplan and clock files |
| signoff/ | the sign-off configuration and the locked limits |
| scripts/ | our own checks (scan shift, floorplan) |
| doc/ | specification, interface, verification plan, design review |
| runs/ | run records, report excerpts and layout pictures |

The RTL is frozen at commit 2d4a7fb (specification, RTL freeze). One change
followed, with its reason from the kit-update trial: the stage-4 parity
copies of commit 0b57ac4.

## Open items

- Hold. The full run from a clean checkout (runs/clean_c3.rst) misses hold by
  5.4 ps at FF and 2.0 ps at TT on register-to-register paths (8 and 3
  endpoints), and by 13 to 18 ps in the shift mode at the scan inputs. These
  paths had their margin at global route and lost 15 to 20 ps to the
  extracted wires; the metal-free ECO stage's swaps to slower twins cannot add
  that much. The remedy is hold buffers with an incremental route on the
  routed database. The rows stand in signoff/pending.
- The kit-update trial cost 86 ps on the first routed database, from which
  the frozen setup target of +86 ps at SS was set. The stage-4 parity copies
  removed the cause; the trial on the new database costs 19.4 ps and leaves
  +1.7 ps. The design stands at +21.1 ps, so the target as set is not met
  (runs/trial_r4.rst).
- The drop in sign-off is fed over the whole M9 pins; with real bump
  positions as feed points it will be higher. Bump feed points are not yet
  given to sign-off.
- Two mutants of the ring client's map-request condition survive: they only
  repeat a macro access and may delay a read response by one ring cycle,
  which the interface does not fix (doc/verification.rst).
- The locked limits give `cells = 104000`, twice the planned 52,000 cells of the
  requirements. The size check therefore allows up to 156,000 cells; the
  design's own count is 58,357.
- Detailed routing takes over two hours and 25 GB at 8 threads; its first
  pass leaves about 29,000 violations.
