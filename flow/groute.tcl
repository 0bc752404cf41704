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
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_hold $route_hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair.rpt
global_connect
check_placement -verbose
estimate_parasitics -global_routing
write_stage_report 5_global_route [list global_route_overflow $overflow]

# The guides are kept in the database, so the detailed route starts from it.
write_stage 5_1_grt
