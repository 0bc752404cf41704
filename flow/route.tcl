source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 5_1_grt.odb
source $::env(BLOCK_DIR)/clock.tcl

# DETAILED ROUTE
# The global route's guides are read from the database.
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
