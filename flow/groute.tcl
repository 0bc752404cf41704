source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb
source $::env(BLOCK_DIR)/clock.tcl

# GLOBAL ROUTE
# global_route stops with an error when overflow remains.
tee -variable routing [list global_route -congestion_iterations 50 \
  -congestion_report_file $reports_dir/5_congestion.rpt -verbose]
if {![regexp {\nTotal\s+\d+\s+\d+\s+\S+\s+\d+ /\s+\d+ /\s+(\d+)} $routing -> overflow]} {
  error "global route gave no congestion summary"
}

# REPAIR ON ROUTED PARASITICS
# Setup repair on global-route parasitics ran for over ten minutes without a
# move on 40,000 cells, so setup is closed with margin at the clock tree and
# only design rules and hold are repaired here, with the margins that the
# first extraction called for.
estimate_parasitics -global_routing
# The port constraints count from the register whose clock arrival is nearest
# the mean, which is chosen when they are read: read them again on the routed
# parasitics.
read_constraints $timing_constraints
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin

# HOLD AT THE INPUT PORTS
# From global route to extraction the first routed run lost 18 ps of hold on
# the paths from the input ports into their first registers, while the paths
# between registers kept their margin. A repair with the ports' margin
# everywhere found over 5,000 endpoints and had not ended after 18 minutes.
# So the registers keep the usual margin, and the ports get the larger one:
# for the hold repair alone, the minimum input delay of every input port with
# a hold path is lowered by the difference of the two margins, on the same
# clock and reference pin as its constraint. Reading the constraints again
# at the end of the repair restores them.
proc lower_port_hold {extra} {
  set ports [dict create]
  foreach path [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    set clock [get_property $path startpoint_clock]
    if {$clock eq ""} continue
    dict lappend ports [get_name $clock] [get_property $path startpoint]
  }
  dict for {clock pins} $ports {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] [lsort -unique $pins]
    puts "hold repair: [llength [lsort -unique $pins]] input ports on $clock with $extra ps more margin"
  }
}
lower_port_hold [expr {$route_hold_margin - $hold_margin}]
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
write_stage_report 5_global_route [list global_route_overflow $overflow]

# The guides are kept in the database, so the detailed route starts from it.
write_stage 5_1_grt
