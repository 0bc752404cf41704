source flow/common.tcl

set ::clock_tree_built 1
set kit_dir $::env(KIT_UPDATE_DIR)
read_db $results_dir/5_kit_route.odb
set_parasitics
source $kit_dir/setRC.tcl
set_dont_use $dont_use_cells
read_constraints $timing_constraints
set block [ord::get_db_block]

# POST-ROUTE SWAPS
# The threshold-voltage swaps that eco/kit_fix.tcl chose on the extracted
# routed ECO; each twin has the same outline and pins, so the wires stay.
set file [open $results_dir/kit_fix_swaps.txt]
set swapped 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "finish: swap list names $name, which the database lacks" }
  if {[[$inst getMaster] getName] ne $from} { error "finish: $name is [[$inst getMaster] getName], not $from" }
  set master [[ord::get_db] findMaster $to]
  if {$master eq "NULL"} { error "finish: no master $to" }
  $inst swapMaster $master
  incr swapped
}
close $file
puts "finish: $swapped threshold-voltage swaps made"

# DATABASE AND VIEWS
# Written before extraction, which drops the router's patches.
write_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_sdc -no_timestamp $results_dir/6_final.sdc
write_abstract_lef -bloat_occupied_layers $results_dir/6_final.lef

# PARASITICS
# Extracted with the kit update's raised rules, and read back for each
# corner on its own.
# The kit's cut resistances are set as in sign-off, and the constraints are
# read again once the parasitics are annotated (flow/extract.tcl).
source flow/extract.tcl
extract_routed $results_dir/6_final.spef $kit_dir/rcx_patterns.rules
write_stage_report 6_final_eco
report_check_types -max_slew -max_capacitance -violators > $reports_dir/6_final_eco_electrical.rpt

# LAYOUT
exec $::env(PYTHON_EXE) flow/stream.py $results_dir/6_final.def $results_dir/6_final.gds
exec $::env(PYTHON_EXE) flow/picture.py $results_dir/6_final.def $results_dir/6_final.png
