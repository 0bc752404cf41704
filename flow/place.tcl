source [file dirname [info script]]/common.tcl

load_stage 2_floorplan.odb
set block [ord::get_db_block]

# TIE CELLS
# One tie cell for each load, so that none drives a net across the die.
foreach master [lsort -unique [lmap inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^TIE(HI|LO)x} $name]} continue
  set name
}]] {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 0 $library/$master/[expr {[string match TIEHI* $master] ? "H" : "L"}]
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven

# SCAN CHAINS
source $::env(SCAN_STITCH)

# DESIGN REPAIR
estimate_parasitics -placement
with_shift_ports_free {
  buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
  repair_design
}
repair_timing -setup -setup_margin $setup_margin

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# CHECKS
run_check 3_place check_macros
run_check 3_place check_supplies
run_check 3_place check_constraints

estimate_parasitics -placement
write_stage_report 3_place
write_stage 3_place
write_def $results_dir/3_place.def
exec $::env(PYTHON_EXE) [file dirname [info script]]/picture.py $results_dir/3_place.def $results_dir/3_place.png
