Release 1.3: the release runs
=============================

The output of ``signoff run signoff/NAME.toml --release -j N --out DIR``
for each of the five configurations, in a clean clone at commit d887fb8 on
the build folder of run clean_c11 (runs/clean_c11.rst, Release), copied
here unchanged from each run's log. ``rmsc_eco``, ``rmsc_eco2`` and
``rmsc_spare`` ran on 2026-12-24 from 04:36 UTC (2 jobs each); ``rmsc`` and
``rmsc_metal`` ran again from 06:33 UTC (3 jobs each) after the first
attempt at five runs at once ran out of memory.

rmsc
----

::

    signoff 1.6d: rmsc (block, asap7); logs in /var/cache/rmsc/release_c12/rmsc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 42 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  crossings    7 of 7 items passed, 150 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 172 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  equiv        6 of 6 items passed, 334 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  parasitics   3 of 3 items passed, 479 s
    PASS  electrical   13 of 13 items passed, 479 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        39 of 39 items passed, 479 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 479 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  power        4 of 4 items passed, 949 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  macros       15 of 15 items passed, 1069 s
    PASS  bench        15 of 15 items passed, 1232 s
    PASS  ir           2 of 2 items passed, 1248 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  constrained  19 of 19 items passed, 1340 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, ring_rst_n
    PASS  clocks       16 of 16 items passed, 1340 s
    PASS  sdc          23 of 23 items passed, 1340 s
    PASS  exceptions   3 of 3 items passed, 1340 s
    PASS  routing      6 of 6 items passed, 1491 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 1537 s
            note: 81 points in constant functions, or in code that constants switch off, are not counted
    PASS  gatesim      22 of 22 items passed, 1769 s
    PASS  rtl          6 of 6 items passed, 2023 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  drc          3 of 3 items passed, 2169 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 40703 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2257 s
            note: all: set aside by rule, without proof, and redrawn: 1, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): rtl/rmsc_window.sv:262: u_frame_control.rst_n stuck at 0 in '~rst_n', in the logic of u_window.u_s4_gate.enable
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8182.9 wire_length_um=5.5486e+05 power_mw=109.48 period_ns=1 setup_slack_ns=0.030193 hold_slack_ns=0.004442 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1
    SIGNOFF PASS rmsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

rmsc_eco
--------

::

    signoff 1.6d: rmsc_eco (block, asap7); logs in /var/cache/rmsc/release_c11/rmsc_eco
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    6 of 6 items passed, 89 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  grid         7 of 7 items passed, 117 s
    PASS  equiv        6 of 6 items passed, 204 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  frozen       4 of 4 items passed, 241 s
    PASS  lvs          7 of 7 items passed, 335 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    7 of 7 items passed, 843 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  power        4 of 4 items passed, 1105 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  placement    4 of 4 items passed, 1159 s
    PASS  electrical   13 of 13 items passed, 1482 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1487 s
    PASS  slack        39 of 39 items passed, 1488 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 1488 s
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
            note: TT takes the project's own build/kit_update/rcx_patterns.rules as given
            note: FF takes the project's own build/kit_update/rcx_patterns.rules as given
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 1660 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  routing      6 of 6 items passed, 1846 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  macros       15 of 15 items passed, 1968 s
    PASS  bench        15 of 15 items passed, 2147 s
    PASS  clocks       16 of 16 items passed, 2359 s
    PASS  constrained  19 of 19 items passed, 2359 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, ring_rst_n
    PASS  sdc          23 of 23 items passed, 2359 s
    PASS  exceptions   3 of 3 items passed, 2359 s
    PASS  coverage     3 of 3 items passed, 2375 s
            note: 81 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          6 of 6 items passed, 2664 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  gatesim      22 of 22 items passed, 2818 s
    PASS  drc          3 of 3 items passed, 3748 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 40727 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3922 s
            note: all: set aside by rule, without proof, and redrawn: 1, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): rtl/rmsc_window.sv:262: u_frame_control.rst_n stuck at 0 in '~rst_n', in the logic of u_window.u_s4_gate.enable
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 synth_cells=58346 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8181.3 wire_length_um=5.5489e+05 power_mw=109.95 period_ns=1 setup_slack_ns=0.016323 hold_slack_ns=0.00516 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 moved_cells_pct=0.0030367 eco_cells_changed=115 eco_nets_rerouted=593
    SIGNOFF PASS rmsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

rmsc_eco2
---------

::

    signoff 1.6d: rmsc_eco2 (block, asap7); logs in /var/cache/rmsc/release_c11/rmsc_eco2
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 76 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  structure    6 of 6 items passed, 91 s
    PASS  design       14 of 14 items passed, 105 s
    PASS  equiv        6 of 6 items passed, 229 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  frozen       6 of 6 items passed, 244 s
    PASS  grid         7 of 7 items passed, 327 s
    PASS  lvs          7 of 7 items passed, 386 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    7 of 7 items passed, 499 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  electrical   13 of 13 items passed, 1757 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1759 s
    PASS  corners      14 of 14 items passed, 1760 s
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
            note: TT takes the project's own build/kit_update/rcx_patterns.rules as given
            note: FF takes the project's own build/kit_update/rcx_patterns.rules as given
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        39 of 39 items passed, 1760 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  power        4 of 4 items passed, 1912 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  bench        16 of 16 items passed, 2016 s
    PASS  macros       15 of 15 items passed, 2116 s
    PASS  constrained  19 of 19 items passed, 2242 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, ring_rst_n
    PASS  clocks       16 of 16 items passed, 2242 s
    PASS  exceptions   3 of 3 items passed, 2242 s
    PASS  sdc          23 of 23 items passed, 2242 s
    PASS  ir           2 of 2 items passed, 2262 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  routing      6 of 6 items passed, 2396 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  coverage     3 of 3 items passed, 2443 s
            note: 81 points in constant functions, or in code that constants switch off, are not counted
    PASS  rtl          6 of 6 items passed, 3054 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  gatesim      24 of 24 items passed, 3096 s
    PASS  drc          3 of 3 items passed, 3882 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 40781 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 4074 s
            note: all: set aside by rule, without proof, and redrawn: 1, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): ../../var/cache/rmsc/build/rmsc_eco2/src/rtl/rmsc_window.sv:262: u_frame_control.rst_n stuck at 0 in '~rst_n', in the logic of u_window.u_s4_gate.enable
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 bench_cnn_off_from_ns=161.5 bench_cnn_off_to_ns=5117.5 synth_cells=58185 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8181.5 wire_length_um=5.5505e+05 power_mw=109.95 period_ns=1 setup_slack_ns=0.014742 hold_slack_ns=0.005569 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 eco2_cells_moved=0 eco_cells_changed=2 eco_nets_rerouted=106
    SIGNOFF PASS rmsc_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

rmsc_spare
----------

::

    signoff 1.6d: rmsc_spare (block, asap7); logs in /var/cache/rmsc/release_c11/rmsc_spare
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 54 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    6 of 6 items passed, 59 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  design       14 of 14 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 163 s
            note: clock_tree: frozen.except allows 55 changes
    PASS  equiv        6 of 6 items passed, 231 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 305 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  crossings    7 of 7 items passed, 671 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  parasitics   3 of 3 items passed, 774 s
    PASS  electrical   13 of 13 items passed, 774 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        39 of 39 items passed, 776 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  corners      14 of 14 items passed, 776 s
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
            note: TT takes the project's own build/kit_update/rcx_patterns.rules as given
            note: FF takes the project's own build/kit_update/rcx_patterns.rules as given
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       15 of 15 items passed, 1351 s
    PASS  exceptions   3 of 3 items passed, 1520 s
    PASS  constrained  19 of 19 items passed, 1521 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, ring_rst_n
    PASS  clocks       16 of 16 items passed, 1521 s
    PASS  sdc          23 of 23 items passed, 1521 s
    PASS  routing      6 of 6 items passed, 2030 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  power        4 of 4 items passed, 2106 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  bench        16 of 16 items passed, 2251 s
    PASS  coverage     3 of 3 items passed, 2258 s
            note: 81 points in constant functions, or in code that constants switch off, are not counted
    PASS  ir           2 of 2 items passed, 2283 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  gatesim      24 of 24 items passed, 2748 s
    PASS  rtl          6 of 6 items passed, 3051 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  drc          3 of 3 items passed, 3796 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 41071 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3943 s
            note: all: set aside by rule, without proof, and redrawn: 1, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): ../../var/cache/rmsc/build/rmsc_eco2/src/rtl/rmsc_window.sv:262: u_frame_control.rst_n stuck at 0 in '~rst_n', in the logic of u_window.u_s4_gate.enable
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 bench_cnn_off_from_ns=161.5 bench_cnn_off_to_ns=5117.5 synth_cells=58185 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8258.5 wire_length_um=5.561e+05 power_mw=109.95 period_ns=1 setup_slack_ns=0.016314 hold_slack_ns=0.005184 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 spare_start_cells_moved=0 eco_cells_changed=825 eco_nets_rerouted=504
    SIGNOFF PASS rmsc_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

rmsc_metal
----------

::

    signoff 1.6d: rmsc_metal (block, asap7); logs in /var/cache/rmsc/release_c12/rmsc_metal
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    6 of 6 items passed, 67 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  equiv        6 of 6 items passed, 148 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  frozen       14 of 14 items passed, 165 s
    PASS  crossings    7 of 7 items passed, 281 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 330 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  macros       15 of 15 items passed, 938 s
    PASS  power        4 of 4 items passed, 1012 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram7_64x256, fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  electrical   13 of 13 items passed, 1050 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1054 s
    PASS  corners      14 of 14 items passed, 1055 s
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
            note: TT takes the project's own build/kit_update/rcx_patterns.rules as given
            note: FF takes the project's own build/kit_update/rcx_patterns.rules as given
            note: one set of RC rules serves the slow and the fast corner
    PASS  slack        39 of 39 items passed, 1055 s
            note: paths that touch fakeram7_128x64, fakeram7_64x256, fakeram_256x128 are estimates: the timing views are typical only
    PASS  routing      6 of 6 items passed, 1160 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed, 1209 s
            note: static, with ideal supplies: VDD over its 14 pin shapes on M9; VSS over its 14 pin shapes on M9
    PASS  bench        16 of 16 items passed, 1530 s
    PASS  exceptions   3 of 3 items passed, 1558 s
    PASS  clocks       16 of 16 items passed, 1558 s
    PASS  constrained  19 of 19 items passed, 1558 s
            note: timed by set_max_delay alone, with no port budget: pix_rst_n, ring_rst_n
    PASS  sdc          23 of 23 items passed, 1558 s
    PASS  coverage     3 of 3 items passed, 1903 s
            note: 81 points in constant functions, or in code that constants switch off, are not counted
    PASS  gatesim      24 of 24 items passed, 2112 s
    PASS  rtl          6 of 6 items passed, 2222 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  drc          3 of 3 items passed, 2604 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_64x256, fakeram_256x128
            note: the deck ran on 90 of the die's 450 windows; --seed draws others
            note: 41069 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2703 s
            note: all: set aside by rule, without proof, and redrawn: 1, 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: control: set aside by rule, without proof, and redrawn: 108. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 104 (control): ../../var/cache/rmsc/build/rmsc_metal/src/rtl/rmsc_window.sv:262: u_frame_control.rst_n stuck at 0 in '~rst_n', in the logic of u_window.u_s4_gate.enable
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_pixels_per_kilocycle=1000 bench_latency_margin_cycles=2 bench_cnn_off_from_ns=161.5 bench_cnn_off_to_ns=5117.5 synth_cells=58271 die_area_um2=42358 core_area_um2=41420 cell_area_um2=8258.5 wire_length_um=5.5615e+05 power_mw=109.95 period_ns=1 setup_slack_ns=0.016314 hold_slack_ns=0.005184 timed_endpoints=32349 exceptions=17 excepted_endpoints=2908 max_delays_ns=1 metal_cells_changed=0 eco_nets_rerouted=9
    SIGNOFF PASS rmsc_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

