# CLOCKS
create_clock -name pix_clk -period 1000 [get_ports pix_clk]
set_clock_uncertainty -setup 30 [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# The ring clock has four times the pixel period but comes from an unrelated
# source, so the two clocks are asynchronous and only bounded crossings join them.
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST INPUTS
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# The resets pass their synchronisers in functional operation.
set_case_analysis 0 [get_ports test_mode]
# The chains do not shift in functional operation, so the scan inputs are held
# low and their paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_in*]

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

set_load 6 [get_ports scan_out*]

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
# A chain runs on either clock, and which one is settled only when the chains
# are stitched, so each scan output is given both.
set_output_delay {*}$pix_arrival -max 3000 [get_ports scan_out*]
set_output_delay {*}$pix_arrival -min 0 [get_ports scan_out*]
set_output_delay {*}$ring_arrival -max 3000 -add_delay [get_ports scan_out*]
set_output_delay {*}$ring_arrival -min 0 -add_delay [get_ports scan_out*]
# No functional receiver samples a chain's last flop at its scan output, so
# only hold is checked there and the shift mode times setup.
set_false_path -setup -to [get_ports scan_out*]

# RESETS
# The reset ports are asynchronous. Their paths to the synchroniser set pins
# are bounded to one pixel period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {pix_rst_n ring_rst_n}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {pix_rst_n ring_rst_n}]

# CROSSINGS
# Every path from ring to pixel ends in a synchroniser or in held data that a
# synchronised request qualifies, so it is bounded to one pixel period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Hold between the two asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks pix_clk]
# Every path from pixel to ring ends in a synchroniser or in the read lane that
# the synchronised acknowledge loads, so it is bounded likewise.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks ring_clk]
# Hold between the two asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks ring_clk]
