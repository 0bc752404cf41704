Finish stage at three CNN channels
==================================

flow/finish.tcl ran on the routed database of route_c3.rst for 9 minutes: it
wrote the final database, DEF, netlist, SDC and abstract LEF, extracted the
parasitics with the platform's rules, ran the static drop analysis with the
macro powers of the specification, and streamed the GDS
(runs/rmsc_final.png). It was started by hand with the same environment that
make gives, because an aborted trial had removed a stage stamp and make would
have rebuilt every stage.

Lines from build/rmsc/reports/6_final.rpt, timed on the extracted SPEF, one
corner at a time::

    setup_wns_slow_pix_clk_ps -25.1
    setup_tns_slow_ps -25.1
    setup_wns_slow_ring_clk_ps 1635.3
    hold_wns_fast_ps -8.0
    hold_tns_fast_ps -48.6
    ir_drop_VDD_mv 74.30
    ir_drop_VSS_mv 67.20
    slvt_share_pct 0.3

Setup at SS misses by 25 ps on one endpoint, and hold at FF misses by up to
8 ps, first on the input port ``pix_in_data`` into the input register. Both
are small enough for a repair by ECO on the routed database, which has not
been run yet.

The flow's drop analysis, fed over all top straps and with the power of
default switching activity (127 mW at SS), reads 74 mV on VDD and 67 mV on
VSS, 11.8% and 10.7% of the supply, against 3%. The sign-off run judges the
drop at the workload's power and its own feed points; its figure is the one
that counts (signoff.rst).
