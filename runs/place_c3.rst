Placement at three CNN channels
===============================

The netlist of the first synthesis at ``CNN_CHANNELS`` = 3 (57,039 cells,
7,017 registers) was taken through ``make place``: scan swap, floorplan with
macros and pins by query, power grid, taps, timing-driven global placement,
scan stitch, repair of design rules and timing at SS and FF, and detailed
placement. The flow ran on 8 threads.

Result
------

Lines from build/rmsc/reports/3_place.rpt::

    utilization_pct 54.3
    instances 65615
    instances_sequential 7078
    setup_wns_slow_pix_clk_ps 7.4
    setup_wns_slow_ring_clk_ps 1724.5
    setup_tns_slow_ps 0.0
    hold_wns_fast_ps -8.5
    slvt_share_pct 0.0

The pixel clock meets its period after placement at SS with scan flops, clock
gates, 5% OCV and the specified uncertainty, and the ring clock has 1.7 ns to
spare. Hold at FF misses by 8.5 ps before the clock tree is built, which is
expected with ideal clocks; hold is repaired after the tree. No cell is SLVT
yet.

The same flow at four channels gave +61.5 ps after placement. The earlier trial
at four channels lost about 73 ps between the clock tree and global routing,
so the three-channel placement has little margin for routing. That is the
risk to watch at global route.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` passed on this database: die 290.0 x 145.0 um,
line-buffer row of 197.8 um flush with the north edge with four facing pairs
(MY then R0) and 16.01 um channels, weight macros R0 in the east corners, the
map macro on the south edge, every pin on its side, 16 chains of at most 441
flops (14 on the pixel clock, 2 on the ring clock) and no plain flop left.

Early sign-off
--------------

``signoff run signoff/rmsc.toml --early build/rmsc/3_place.odb`` gave SIGNOFF
PARTIAL with lock, placement, exceptions, constrained and sdc passing in both
modes. It notes that the reset ports are timed by ``set_max_delay`` alone,
with no port budget, as intended.
