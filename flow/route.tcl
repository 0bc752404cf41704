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
# only design rules and hold are repaired here.
estimate_parasitics -global_routing
repair_design
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
write_stage_report 5_global_route [list global_route_overflow $overflow]

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# FILL
# Every row is filled after the detailed route, which keeps about 120,000 fill
# instances out of the router's memory.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 5_route
estimate_parasitics -placement
write_stage_report 5_route [list router_violations $violations]
write_def $results_dir/5_route.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py $results_dir/5_route.def $results_dir/5_route.png
