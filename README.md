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
| pixel clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= +86 ps (frozen target, see the kit-update trial) | -25.1 ps in sign-off (one endpoint); -111.2 ps under the kit update | runs/signoff.rst, runs/trial_r4.rst |
| ring clock, 120 ps uncertainty | WNS >= 0 | +1635 ps routed and extracted | runs/final_c3.rst |
| hold at FF, 8 ps uncertainty | >= 0 | -7.2 ps in sign-off (input port to input register, 10 endpoints) | runs/signoff.rst |
| throughput | 1000 pixels per kilocycle | 1000 | bench run `workload` |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles (margin 2) | bench run `workload` |
| SLVT share | at most 28% | 0.3% routed | runs/final_c3.rst |
| starting utilization | 52% | 52% (floorplan), 54.3% after placement | runs/place_c3.rst |
| outline | 2:1 | 290.0 x 145.0 um die | runs/place_c3.rst |
| static IR drop | at most 3% per rail | 1.12% (VSS) in sign-off at the workload's 107 mW, fed over the whole M9 pins; 11.8% in the flow's own estimate at SS and default activity | runs/signoff.rst, runs/final_c3.rst |
| size | about 52,000 cells | 57,039 synthesized at `CNN_CHANNELS` = 3 | runs/first_synthesis.rst |

The block is **not signed off**. What is open is listed in signoff/pending and
below.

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

- The first sign-off run (runs/signoff.rst) passes 25 checks and fails
  slack (25 ps of setup at SS on one endpoint, hold misses of 3 to 25 ps at
  ports and scan inputs) and electrical (51 slew violations). These stand in
  signoff/pending, with record (no run recorded yet). The ECO stage that
  repairs them on the routed database was written, and its first run was
  stopped in the detailed router (runs/eco_c3.rst).
- The kit-update trial costs 86 ps, so the frozen design must close at +86 ps
  at SS; it misses that by 111 ps. The cause is the fanout of the stage-4
  tile-position registers (runs/trial_r4.rst).
- The drop in sign-off is fed over the whole M9 pins; with real bump
  positions as feed points it will be higher, and the flow's own estimate
  reads 11.8%. Bump feed points are not yet given to sign-off.
- That run was started on the routed database by hand, not by
  `make signoff` from a clean checkout, and has no `--record` yet.
- Two mutants of the ring client's map-request condition survive: they only
  delay a read response by one ring cycle, which the interface does not fix
  (doc/verification.rst).
- The locked limits give `cells = 104000`, twice the planned 52,000 cells of the
  requirements. The size check therefore allows up to 156,000 cells; the
  design's own count is 57,039.
