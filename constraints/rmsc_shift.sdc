# CLOCKS
# Both clocks shift the chains at 100 MHz. They still come from separate
# ports, so they stay asynchronous and each chain keeps to one of them.
create_clock -name pix_clk -period 10000 [get_ports pix_clk]
set_clock_uncertainty -setup 120 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Scan shift selects SI at every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode takes the resets straight from their ports.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets inactive while the chains shift.
set_case_analysis 1 [get_ports {pix_rst_n ring_rst_n}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The fakeram views are typical only, so they get twice the margin.
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {pix_clk pix_rst_n pix_in_*}]
set_load 4 [get_ports {pix_in_* pix_out_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ring_clk ring_rst_n ring_in_*}]
set_load 6 [get_ports {ring_in_* ring_out_*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports scan_in*]
set_load 6 [get_ports {scan_in* scan_out*}]

# PIXEL INTERFACE
source /opt/signoff/sdc.tcl
set pix_arrival [at_mean_arrival pix_clk]
set_input_delay {*}$pix_arrival -max 400 [get_ports pix_in_*]
set_input_delay {*}$pix_arrival -min 0 [get_ports pix_in_*]
set_output_delay {*}$pix_arrival -max 450 [get_ports pix_out_*]
set_output_delay {*}$pix_arrival -min 0 [get_ports pix_out_*]

# RING INTERFACE
set ring_arrival [at_mean_arrival ring_clk]
set_input_delay {*}$ring_arrival -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_arrival -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_arrival -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_arrival -min 0 [get_ports ring_out_*]

# SCAN INTERFACE
# Each chain shifts on one clock. Once the chains are stitched, the chain list
# names that clock and each scan port is timed against it alone; a port given
# both clocks would be timed as a crossing. Before stitching every port is
# given both.
set chain_clock {}
if {[info exists ::env(SCAN_CHAIN_LIST)] && [file exists $::env(SCAN_CHAIN_LIST)]} {
  set listing [open $::env(SCAN_CHAIN_LIST)]
  foreach line [split [read $listing] "\n"] {
    lassign [split $line "\t"] chain clock
    if {$clock ne ""} { dict set chain_clock $chain $clock }
  }
  close $listing
}
if {[dict size $chain_clock] > 0} {
  dict for {chain clock} $chain_clock {
    set arrival [expr {$clock eq "pix_clk" ? $pix_arrival : $ring_arrival}]
    set_input_delay {*}$arrival -max 3000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$arrival -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$arrival -max 3000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$arrival -min 0 [get_ports "scan_out\[$chain\]"]
  }
} else {
  set_input_delay {*}$pix_arrival -max 3000 [get_ports scan_in*]
  set_input_delay {*}$pix_arrival -min 0 [get_ports scan_in*]
  set_input_delay {*}$ring_arrival -max 3000 -add_delay [get_ports scan_in*]
  set_input_delay {*}$ring_arrival -min 0 -add_delay [get_ports scan_in*]
  set_output_delay {*}$pix_arrival -max 3000 [get_ports scan_out*]
  set_output_delay {*}$pix_arrival -min 0 [get_ports scan_out*]
  set_output_delay {*}$ring_arrival -max 3000 -add_delay [get_ports scan_out*]
  set_output_delay {*}$ring_arrival -min 0 -add_delay [get_ports scan_out*]
}

# CROSSINGS
# Every path from ring to pixel ends in a synchroniser or in held data that a
# synchronised request qualifies, so it is bounded to 1 ns as in functional
# operation.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Hold between the two asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Every path from pixel to ring ends in a synchroniser or in the read lane that
# the synchronised acknowledge loads, so it is bounded likewise.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# Hold between the two asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
