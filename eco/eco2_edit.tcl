source flow/common.tcl
source eco/kit_shift.tcl

set ::clock_tree_built 1
set kit_dir $::env(KIT_UPDATE_DIR)
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# RAISED WIRE CAPACITANCE
set_parasitics
source $kit_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl

set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]
set_dont_use $dont_use_cells
foreach name $banned {
  if {[get_lib_cells -quiet */$name] ne ""} { set_dont_use [get_lib_cells */$name] }
}
read_constraints $timing_constraints

# START STATE
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set start_pins [$net getName] [net_pins $net]
}

# PARASITICS
# The start database's own extraction, with the raised rules, is read for
# every corner, before and after the constraints as in flow/extract.tcl.
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}
read_constraints $timing_constraints
foreach corner $corners {
  read_spef -corner $corner $::env(START_SPEF)
}

proc slew_violations {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {\(VIOLATED\)} $report]
}

set summary [open $results_dir/eco2_summary.txt w]
proc report_eco {label} {
  set line "eco2 $label:"
  foreach corner $::corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  append line " [slew_violations] slew and capacitance violations"
  puts $line
  puts $::summary $line
  flush $::summary
}
report_eco "start database"

# REGISTERS OF THE EDIT
proc register_output {pattern} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend matches $inst }
  }
  if {[llength $matches] != 1} { error "eco2: [llength $matches] registers match $pattern" }
  set inst [lindex $matches 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      return [list $inst [$iterm getNet] [expr {$pin eq "QN"}]]
    }
  }
  error "eco2: [$inst getName] drives no net"
}
lassign [register_output {u_window.s3_valid$*}] valid_reg valid_net valid_inverted
lassign [register_output {u_window.s3_cnn_enable$*}] enable_reg enable_net enable_inverted
puts "eco2: s3_valid from [$valid_reg getName] ([[$valid_reg getMaster] getName]), inverted $valid_inverted"
puts "eco2: s3_cnn_enable from [$enable_reg getName] ([[$enable_reg getMaster] getName]), inverted $enable_inverted"

# LOADS OF S3_VALID
# The register's net is followed through buffers and inverters to the gates
# that read it, each with the polarity that it sees.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc inverts {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
proc loads_of {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_of $next [expr {$inverted ^ [inverts $inst]}]]
      }
    } else {
      lappend loads [list $iterm $net $inverted]
    }
  }
  return $loads
}

# The registers and macro pins that each load reaches through logic alone.
proc cone_ends {iterm} {
  set ends [dict create]
  set pending [list [$iterm getInst]]
  set seen [dict create]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      dict set ends [$inst getName] 1
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend pending $next
    }
  }
  return [dict keys $ends]
}

# Registers and macro pins that follow from the grant or the chip enable:
# the weight macros, the grant register and the ring client. Any other
# register that a load reaches keeps the plain s3_valid.
proc side {ends} {
  set weight 0
  set other 0
  foreach end $ends {
    if {[string match {u_cnn.u_weight_ram.*} $end] || [string match {u_cnn.grant_last*} $end]
        || [string match {u_ring_client.*} $end]} {
      incr weight
    } else {
      incr other
    }
  }
  if {$weight && $other} { return shared }
  return [expr {$weight ? "weight" : "other"}]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A load on the weight side moves to the qualified net. A gate that feeds
# both sides is cloned: the copy reads the qualified net on that pin and the
# same nets on the others, and each of the gate's own loads is split in turn.
# Synthesis shares s3_valid | ~pix_rst_n between the grant and the stage-4
# clock gate's enable, for one.
set moved {}
set clones {}
proc split_load {iterm qualified} {
  set ends [cone_ends $iterm]
  set where [side $ends]
  if {$where eq "other"} {
    puts "eco2: kept [pin_name $iterm], reaches [llength $ends] registers, first [lrange $ends 0 2]"
    return
  }
  if {$where eq "weight"} {
    puts "eco2: moved [pin_name $iterm] ([[[$iterm getInst] getMaster] getName]), reaches [lsort $ends]"
    $iterm disconnect
    $iterm connect $qualified
    lappend ::moved $iterm
    return
  }
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    error "eco2: [pin_name $iterm] feeds both sides"
  }
  set index [llength $::clones]
  set clone [odb::dbInst_create $::block $master eco2_clone_$index]
  set clone_net [odb::dbNet_create $::block eco2_clone_${index}_net]
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      set net [expr {[[$pin getMTerm] getName] eq [[$iterm getMTerm] getName] ? $qualified : [$pin getNet]}]
      if {$net ne "NULL"} { [$clone findITerm [[$pin getMTerm] getName]] connect $net }
    } elseif {[$pin isOutputSignal]} {
      [$clone findITerm [[$pin getMTerm] getName]] connect $clone_net
      set out [$pin getNet]
    }
  }
  lassign [$inst getLocation] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  lappend ::clones $clone
  puts "eco2: cloned [$inst getName] ([$master getName]) as [$clone getName] for [pin_name $iterm]"
  set loads {}
  foreach load [$out getITerms] {
    if {[$load isInputSignal]} { lappend loads $load }
  }
  foreach load $loads {
    split_load $load $clone_net
  }
  if {[$clone_net getITermCount] < 2} { error "eco2: clone [$clone getName] drives nothing" }
}

# LOADS TO SPLIT
# The loads that reach the weight side must see one polarity, so that one
# gate serves them. It reads their own net where they share one, and the
# register's net where buffers split them.
set candidates {}
foreach load [loads_of $valid_net $valid_inverted] {
  lassign $load iterm net inverted
  if {[side [cone_ends $iterm]] ne "other"} { lappend candidates $load }
}
if {![llength $candidates]} { error "eco2: no load of s3_valid reaches the weight side" }
set polarities [lsort -unique [lmap load $candidates {lindex $load 2}]]
set nets [lsort -unique [lmap load $candidates {[lindex $load 1] getName}]]
if {[llength $polarities] != 1} {
  error "eco2: the weight-side loads see s3_valid in both polarities"
}
set tap_inverted [lindex $polarities 0]
if {[llength $nets] == 1} {
  set tap_net [lindex $candidates 0 1]
} elseif {$tap_inverted == $valid_inverted} {
  set tap_net $valid_net
} else {
  error "eco2: the weight-side loads sit on nets $nets behind inverters"
}
puts "eco2: weight-side loads on [join $nets {, }]; the gate reads [$tap_net getName]"

# THE QUALIFIED READ
# One gate gives s3_valid & s3_cnn_enable in the polarity that the loads
# see. With s3_cnn_enable taken in that same polarity, an OR2 of the
# inverted pair or an AND2 of the true pair serves.
if {$tap_inverted != $enable_inverted} {
  error "eco2: s3_cnn_enable (inverted $enable_inverted) and the loads (inverted $tap_inverted) differ in polarity"
}
set gate [expr {$tap_inverted ? "OR2x2_ASAP7_75t_L" : "AND2x2_ASAP7_75t_L"}]
set gate_master [$db findMaster $gate]
if {$gate_master eq "NULL" || $gate in $banned} { error "eco2: $gate is missing or banned" }

set read_gate [odb::dbInst_create $block $gate_master eco2_pixel_read]
set read_net [odb::dbNet_create $block eco2_pixel_read_net]
[$read_gate findITerm A] connect $tap_net
[$read_gate findITerm B] connect $enable_net
[$read_gate findITerm Y] connect $read_net
foreach load $candidates {
  split_load [lindex $load 0] $read_net
}
set xs {}
set ys {}
foreach iterm [$read_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] -> x y
  lappend xs $x
  lappend ys $y
}
foreach net [list $tap_net $enable_net] {
  lassign [[$net getFirstOutput] getAvgXY] -> x y
  lappend xs $x
  lappend ys $y
}
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
$read_gate setLocation $x $y
$read_gate setPlacementStatus PLACED
puts "eco2: $gate eco2_pixel_read on [$tap_net getName] and [$enable_net getName], [llength $moved] pins moved, [llength $clones] gates cloned, at $x $y"
report_eco "after the edit"

# SETUP
# Threshold-voltage swaps first, which keep every footprint, then buffers.
# No cell is sized up, since a larger cell could push a neighbour.
set slow [lindex $corners 0]
set eco2_setup_margin 15
if {[worst_slack $slow max] < $eco2_setup_margin} {
  repair_timing -setup -setup_margin $eco2_setup_margin -sequence "vt_swap" -verbose
  report_eco "after setup swaps"
}
if {[worst_slack $slow max] < $eco2_setup_margin} {
  repair_timing -setup -setup_margin $eco2_setup_margin -sequence "vt_swap,buffer" -verbose
  report_eco "after setup buffering"
}

# HOLD
set eco2_hold_margin 5
with_shift_ports_free {
  repair_timing -hold -hold_margin $eco2_hold_margin
}
report_eco "after functional hold repair"

set ::env(SCAN_CHAIN_LIST) $results_dir/scan_chains.txt
unset_case_analysis [get_ports $shift_ports]
read_shift_constraints $::env(SHIFT_SDC)
report_eco "shift mode"
repair_timing -hold -hold_margin $eco2_hold_margin
report_eco "after shift hold repair"
unset_case_analysis [get_ports $shift_held_ports]
read_constraints $timing_constraints
report_eco "functional mode"

# PLACEMENT
# New cells go to the free sites nearest their place. Every start cell is
# locked around the legaliser, and a start cell that grew stops the stage.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start $name] master x y orient status
  if {[[$inst getMaster] getWidth] != [[$db findMaster $master] getWidth]} {
    error "eco2: start cell $name changed outline ($master to [[$inst getMaster] getName])"
  }
  if {$status in {PLACED LOCKED}} { $inst setPlacementStatus LOCKED }
}
puts "eco2: [llength $added] new cells to legalise: $added"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 4]
  }
}
check_placement -verbose

# CHANGE LISTS
proc base_cell {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changes [open $results_dir/eco2_changes.txt w]
set dirty [dict create]
set counts [dict create added 0 resized 0 vt_swapped 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $start $name]} {
    puts $changes "added\t$name\t$master\t[$box xMin]\t[$box yMin]"
    dict incr counts added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set dirty [[$iterm getNet] getName] 1 }
    }
    continue
  }
  lassign [dict get $start $name] old_master x y orient status
  if {$master ne $old_master} {
    if {[base_cell $master] eq [base_cell $old_master]} {
      puts $changes "vt_swapped\t$name\t$old_master\t$master"
      dict incr counts vt_swapped
    } else {
      error "eco2: $name changed from $old_master to $master"
    }
  }
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "eco2: start cell $name moved from $x $y to [$box xMin] [$box yMin]"
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
set removed [expr {[dict size $start] + [dict get $counts added] - [llength [$block getInsts]]}]
if {$removed != 0} { error "eco2: $removed start cells were removed" }
dict set counts removed $removed

# WIRES
set destroyed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  puts $changes "rerouted\t$name"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $changes
dict set counts nets_changed [dict size $dirty]
dict set counts wires_destroyed $destroyed
puts "eco2: $counts"
puts $summary "eco2 changes: $counts"

# GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $reports_dir/eco2_congestion.rpt
report_eco "after legalisation and global route"
close $summary
write_db $results_dir/5_kit_eco.odb
