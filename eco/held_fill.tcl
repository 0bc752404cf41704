source flow/common.tcl

set ::clock_tree_built 1
read_db $results_dir/5_held_route.odb
set_parasitics

# FILL
# The spare stage took the fill out to find free sites, so every row is
# filled again once the tie nets are routed.
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results_dir/5_kit_route.odb
