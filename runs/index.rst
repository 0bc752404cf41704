Runs
====

One row for each run that reached a stage worth recording. Slack is at the SS
corner for setup and at the FF corner for hold, in ps, from the flow's own
reports (OpenSTA with the committed SDC, 5% OCV, estimated parasitics before
routing). Area is standard-cell area without macros.

=================== ======== ========== ======== ======== ========= ===== ========= =====================
run                 channels stage      WNS      TNS      hold WNS  overf DRC       cell area (um2)
=================== ======== ========== ======== ======== ========= ===== ========= =====================
first flow, trial   4        place      +0.9     0        -7.5      n/a   n/a       not recorded
first flow, trial   4        cts        -0.2     -0.3     +6.3      n/a   n/a       not recorded
first flow, trial   4        global rte -72.8    -14081   +10.0     0     n/a       not recorded
place_c3            3        place      +7.4     0        -8.5      n/a   n/a       6,624 at synthesis
route_c3            3        cts        +50.7    0        +9.9      n/a   n/a       not recorded
route_c3            3        global rte -1.2     -1.2     +10.0     0     n/a       not recorded
=================== ======== ========== ======== ======== ========= ===== ========= =====================

The first flow's detailed routing was stopped after 30 minutes in its first
optimization pass, with 19,205 violations left, to free memory for the run at
three channels. Records: first_synthesis.rst (cell counts and the channel
count), place_c3.rst (placement at three channels), route_c3.rst (clock tree
and routing at three channels). The three-channel runs use the RTL of commit
2d4a7fb and the flow of commit 04a28d0.
