Clock tree and routing at three CNN channels
============================================

The placed database of place_c3.rst was taken through ``make cts`` and
``make route`` on 8 threads. The route stage used flow/route.tcl with a check
that parses the global router's overflow, which was added to the script while
the run was prepared.

Clock tree
----------

The tree is built with BUFx12 and BUFx16f in LVT on M5 wire estimates, with
the macros' clock pins on the register tree. After the tree the SDC is read
again with propagated clocks and setup and hold are repaired at SS and FF,
setup with a 50 ps margin for the global-route parasitics. Lines from
build/rmsc/reports/4_cts.rpt::

    setup_wns_slow_pix_clk_ps 50.7
    setup_wns_slow_ring_clk_ps 1628.4
    hold_wns_fast_ps 9.9
    slvt_share_pct 0.3
    clock_pix_clk_latency_ps 309.6 352.3 377.2
    clock_ring_clk_latency_ps 251.4 266.4 274.3

The pixel clock reaches its registers between 310 and 377 ps, a spread of
68 ps around a mean of 352 ps.

Global route
------------

Global routing on M2 to M7 ended with no overflow (18% of the resources
used), followed by repair of design rules and hold on routed parasitics.
Lines from build/rmsc/reports/5_global_route.rpt::

    setup_wns_slow_pix_clk_ps -1.2
    setup_tns_slow_ps -1.2
    hold_wns_fast_ps 10.0
    global_route_overflow 0

The 50 ps margin taken at the tree covered the routed parasitics but for one
endpoint, 1.2 ps short. Detailed routing was started with this database.

Detailed route
--------------

The detailed router ran on 8 threads for 144 minutes with a peak of 27 GB,
sharing the machine with other runs for part of the time. Fill was placed
before it. The violations after each pass fell from 28,062 to 6,578, 5,638,
342, 40, 12, 11, 11 and 0::

    [INFO DRT-0199]   Number of violations = 0.
    router_violations 0

The routed database is build/rmsc/5_route.odb (runs/rmsc_route.png). Its
stage report times placement-style estimates, not the routed wires, so the
routed slack comes from the extraction in the finish stage and from sign-off.
Most of the router's time went into the first two passes. Where their
violations lay was not analysed, since the router writes its report only at
the end. The logic is packed into the east half of the core at the placement
density of 0.60, with the south-west of the core empty (runs/rmsc_place.png);
a lower density would spread it out, and is the first thing to try if routing
time matters.
