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
| pixel clock, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | WNS >= 0 | -25.1 ps routed and extracted (one endpoint); +50.7 ps after the clock tree | runs/final_c3.rst, runs/route_c3.rst |
| ring clock, 120 ps uncertainty | WNS >= 0 | +1635 ps routed and extracted | runs/final_c3.rst |
| hold at FF, 8 ps uncertainty | >= 0 | -8.0 ps routed and extracted (input port to input register) | runs/final_c3.rst |
| throughput | 1000 pixels per kilocycle | 1000 | bench run `workload` |
| latency, port to port | 3 lines + 18 cycles | 3 lines + 16 cycles (margin 2) | bench run `workload` |
| SLVT share | at most 28% | 0.3% routed | runs/final_c3.rst |
| starting utilization | 52% | 52% (floorplan), 54.3% after placement | runs/place_c3.rst |
| outline | 2:1 | 290.0 x 145.0 um die | runs/place_c3.rst |
| static IR drop | at most 3% per rail | 11.8% on VDD in the flow's estimate at default activity | runs/final_c3.rst |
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

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `finish`
and `views` build the stages into build/rmsc/, each redone only when the
content of its inputs changes. `make signoff` rebuilds everything and runs the
full sign-off.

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

The RTL is frozen at commit 2d4a7fb (specification, RTL freeze).

## Open items

- The routed database misses setup by 25 ps and hold by 8 ps in the flow's
  own extracted timing; the ECO that repairs them on the routed database has
  not been run. The static drop is far over its limit in the flow's estimate,
  so the power grid needs more straps or feed points.
- The figures above come from the flow's own reports, not from sign-off.
  The sign-off run and its misses are recorded in runs/signoff.rst and
  signoff/pending.
- Two mutants of the ring client's map-request condition survive: they only
  delay a read response by one ring cycle, which the interface does not fix
  (doc/verification.rst).
- The locked limits give `cells = 104000`, twice the planned 52,000 cells of the
  requirements. The size check therefore allows up to 156,000 cells; the
  design's own count is 57,039.
