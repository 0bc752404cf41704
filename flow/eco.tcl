source [file dirname [info script]]/common.tcl

set ::clock_tree_built 1
load_stage 6_final.odb
source $::env(BLOCK_DIR)/eco.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
foreach corner $corners {
  read_spef -corner $corner $results_dir/6_final.spef
}

proc report_corner_slack {label} {
  foreach corner $::corners {
    puts [format "eco %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
}
report_corner_slack before

# CELL STATE
# Master, location and signal nets of every instance, compared before and
# after the repair to find the cells and nets it changed.
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      lappend nets [$net getName]
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

remove_fillers
set before [cell_state]

# TIMING REPAIR
# Only sizing and buffering, so that no existing net loses its driver or
# swaps its pins.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
with_shift_ports_free {
  repair_timing -hold -hold_margin $eco_hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
}

# LEGALISATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGED NETS
set after [cell_state]
set added 0
set resized 0
set moved 0
set changed_nets [dict create]
dict for {name state} $after {
  lassign $state master location orient nets
  if {![dict exists $before $name]} {
    incr added
  } else {
    lassign [dict get $before $name] old_master old_location old_orient old_nets
    if {$master ne $old_master} { incr resized }
    if {$location ne $old_location || $orient ne $old_orient} { incr moved }
    if {$master eq $old_master && $location eq $old_location && $orient eq $old_orient && $nets eq $old_nets} continue
    foreach net $old_nets { dict set changed_nets $net 1 }
  }
  foreach net $nets { dict set changed_nets $net 1 }
}
set removed 0
dict for {name state} $before {
  if {[dict exists $after $name]} continue
  incr removed
  foreach net [lindex $state 3] { dict set changed_nets $net 1 }
}
puts "eco: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $changed_nets] nets changed"

# Wires of the changed nets are removed, so that the router connects them
# from the new guides and does not keep stubs to pins that have gone.
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# ROUTING
global_route -end_incremental -congestion_report_file $reports_dir/7_eco_congestion.rpt
detailed_route -output_drc $reports_dir/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_stage 7_eco

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/7_eco.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/7_eco.spef
}
report_corner_slack after
write_stage_report 7_eco [list router_violations $violations cells_added $added cells_resized $resized \
  cells_moved $moved cells_removed $removed nets_rerouted [dict size $changed_nets]]
