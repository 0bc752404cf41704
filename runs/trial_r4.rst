Trial for the kit update
========================

The kit update bans SLVT flip-flops and the drive-1 AOI and OAI gates of three
or more inputs, and raises the wire capacitance of M1 to M4 by 10%. Before
the frozen design is closed, we measured what the update costs on the first
routed database (final_c3.rst), as the design review asked (R4).

``eco/kit_update.py`` writes the update from the installed kit: the banned
cells (44 names, found in the SS Liberty files), and copies of the platform's
extraction rules and wire estimate with the coupling and fringe capacitance of
M1 to M4 scaled by 1.1. ``eco/trial_r4.tcl`` then loads 6_final.odb with the SS
libraries alone, extracts with the platform's rules and times, swaps every
banned instance to its twin (xp5 for the gates, LVT for flops), extracts with
the scaled rules and times again, with no repair. It was run by hand with the
environment of ``make trial-r4``. Lines from its log::

    TRIAL before setup_wns_slow_ps -25.1 failing_endpoints 1 slvt_share_pct 0.3
    TRIAL swapped 74 banned instances
    TRIAL after setup_wns_slow_ps -111.2 failing_endpoints 46 slvt_share_pct 0.3

============================== ======== =========
                               frozen   trial
============================== ======== =========
SS setup WNS, pix_clk (ps)     -25.1    -111.2
failing endpoints              1        46
banned instances               74       0
SLVT share                     0.3%     0.3%
============================== ======== =========

The update costs 86 ps on the worst path. All 46 failing endpoints are in the
gradient's first stage (``u_gradient.s5_*``). Their paths start at the
stage-4 tile-column and tile-row registers of the window, whose outputs fan
out through chains of buffers to several hundred selects, so most of the
loss is the extra capacitance of those long M2 to M4 nets, not the swapped
gates. The design review expected 30 to 80 ps.

Consequence for the frozen design
---------------------------------

We set the frozen design's setup target at SS to +86 ps on ``pix_clk``, so
that the ECO starts from met timing (specification, RTL freeze and targets).
The present database misses that target by 111 ps. The first fix to try is at
the cause: copies of the stage-4 tile-position registers, one for each
consuming unit and region, which the synthesis keeps apart, so that no select
net crosses the block. That is an RTL change after the freeze, and this record
is its reason.

Second trial, after the parity copies
-------------------------------------

``make trial-r4`` on the finished database of clean_c3.rst (the RTL with the
stage-4 parity copies, built from a clean checkout), with the same update::

    TRIAL before setup_wns_slow_ps 21.1 failing_endpoints 0 slvt_share_pct 0.2
    TRIAL swapped 72 banned instances
    TRIAL after setup_wns_slow_ps 1.7 failing_endpoints 0 slvt_share_pct 0.2

============================== ======== =========
                               frozen   trial
============================== ======== =========
SS setup WNS, pix_clk (ps)     +21.1    +1.7
failing endpoints              0        0
banned instances               72       0
SLVT share                     0.2%     0.2%
============================== ======== =========

The update now costs 19.4 ps, inside the design review's estimate of 30 to
80 ps, and leaves no failing endpoint. The worst path after the update runs
from the window's stage-4 taps into a strip line sum of the estimate
(``u_estimate.strip_path[2].s5_line[0][12]``). The frozen target of +86 ps
set from the first trial is not met (+21.1 ps); it stands as stated in the
specification, and the miss is listed in the README.
