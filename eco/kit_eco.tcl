source flow/common.tcl
source eco/kit_shift.tcl

set ::clock_tree_built 1
set kit_dir $::env(KIT_UPDATE_DIR)
read_db $::env(FROZEN_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# RAISED WIRE CAPACITANCE
# The kit update's layer RC replaces the platform's for every estimate.
set_parasitics
source $kit_dir/setRC.tcl
source $::env(BLOCK_DIR)/clock.tcl

set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]
set_dont_use $dont_use_cells
foreach name $banned {
  if {[get_lib_cells -quiet */$name] ne ""} { set_dont_use [get_lib_cells */$name] }
}
read_constraints $timing_constraints

# FROZEN STATE
# Fill goes first, so that legalisation sees the free sites. Every other
# instance's master, place and status, and every net's pins, are noted for
# the change lists and the wires to remove.
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set frozen [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
    [$inst getOrient] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}
set frozen_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set frozen_pins [$net getName] [net_pins $net]
}

# PARASITICS
# Every net keeps its extraction with the raised rules. A net that an edit
# changes loses it and is timed with its pins' load alone until the ECO is
# extracted (EST-0027), so setup is repaired with a margin. Estimates from
# the global route can't be mixed with the extraction (EST-0104). The
# router's incremental mode is opened before any edit, so that the changed
# nets get new guides.
global_route -start_incremental
# The constraints are read again once the parasitics are annotated, and the
# SPEF once more after them, as in flow/extract.tcl: the port budgets refer
# to the register nearest the mean clock arrival on the extracted wires.
foreach corner $corners {
  read_spef -corner $corner $results_dir/kit_frozen.spef
}
read_constraints $timing_constraints
foreach corner $corners {
  read_spef -corner $corner $results_dir/kit_frozen.spef
}

proc slew_violations {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {\(VIOLATED\)} $report]
}

set summary [open $results_dir/kit_eco_summary.txt w]
proc report_eco {label} {
  set line "eco $label:"
  foreach corner $::corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  append line " [slew_violations] slew and capacitance violations"
  puts $line
  puts $::summary $line
  flush $::summary
}
report_eco "frozen database, raised capacitance"

# BANNED CELLS
# No drive-1 AOI or OAI of three or more inputs is left in any flavour, so
# each takes its xp5 twin of the same flavour. The twin is narrower and
# stays at the same origin, inside the old footprint. An SLVT flip-flop
# takes its LVT twin, which has the same outline.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} continue
  if {[regexp {^((AOI|OAI)\d+)x1_(ASAP7_75t_\w+)$} $master -> gate type suffix]} {
    set twin ${gate}xp5_$suffix
  } elseif {![regsub {_ASAP7_75t_SL$} $master {_ASAP7_75t_L} twin]} {
    error "eco: no twin for [$inst getName] ($master)"
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL" || $twin in $banned} {
    error "eco: twin $twin of [$inst getName] is missing or banned"
  }
  if {[$twin_master getWidth] > [[$inst getMaster] getWidth]} {
    error "eco: twin $twin is wider than $master"
  }
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$twin] 0]
  incr swapped
}
puts "eco: $swapped banned instances swapped"
report_eco "banned cells swapped ($swapped)"

# CLOCK SLEW
# Sign-off holds register clock pins to 60 ps at TT, which this session does
# not load. The raised capacitance took the frozen tree's worst pin from
# 60.5 to 64.7 ps there. TT slews ran at 0.94 of SS ones on the frozen tree,
# so each leaf buffer that drives a pin over the SS bound below takes its
# SLVT twin, which has the same outline and pins.
set kit_clock_slew_ss_ps 62.0
set clock_swaps {}
foreach pin [get_pins -of_objects [all_registers] -filter "is_clock"] {
  if {[get_property $pin slew_max] <= $kit_clock_slew_ss_ps} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {![regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} twin]} continue
    if {[get_full_name $cell] in $clock_swaps} continue
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lappend clock_swaps [get_full_name $cell]
  }
}
puts "eco: [llength $clock_swaps] clock buffers to SLVT: $clock_swaps"
report_eco "after clock buffer swaps ([llength $clock_swaps])"

# SLEW AND CAPACITANCE
# Margins in percent of the Liberty limits.
set kit_slew_margin 10
set kit_cap_margin 10
# The hold cells (HB*) are no repeaters: on the clean_c6 database the repair
# put two HB1xp67 on a clock-gate enable, whose new wires the session times
# with their pins' load alone, and the extracted path then took 195 ps in
# them and missed setup at SS by 15 ps. They are barred for this repair and
# free again for hold.
if {[slew_violations] > 0} {
  set hold_cells [get_lib_cells */HB*]
  set_dont_use $hold_cells
  repair_design -slew_margin $kit_slew_margin -cap_margin $kit_cap_margin
  unset_dont_use $hold_cells
  report_eco "after design repair"
}

# A data pin that the repair leaves over the limit gets a buffer halfway
# along the wire from its driver, as in the frozen flow's ECO stage. The
# repair times the nets it changes without wires, and on the clean_c6
# database it left a clock gate's scan-enable pin at 328 ps against 320, at
# the far end of a 43-pin net. Clock pins keep the swaps above. Only nets
# that keep their frozen pins, and so their extraction, are judged here.
set kit_slew_buffer BUFx4_ASAP7_75t_L
set slew_buffer_master [$db findMaster $kit_slew_buffer]
set slew_buffers 0
tee -variable report -quiet {report_check_types -max_slew -violators}
foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
  if {$pin eq ""} { error "eco: the slew report names $name, which the timer cannot find" }
  if {[get_property $pin direction] ne "input"} continue
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "" || $load eq "NULL"} { error "eco: pin $name has no database terminal" }
  set net [$load getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  # A net that the repair changed has lost its extraction, and its slew here
  # is not the routed one: the routed ECO is judged again after its route.
  if {![dict exists $frozen_pins [$net getName]] || [dict get $frozen_pins [$net getName]] ne [net_pins $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] -> driver_x driver_y
  lassign [$load getAvgXY] -> load_x load_y
  set buffer [odb::dbInst_create $block $slew_buffer_master kit_slewbuf_$slew_buffers]
  set buffered [odb::dbNet_create $block kit_slewnet_$slew_buffers]
  $load disconnect
  $load connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {($driver_x + $load_x) / 2}] [expr {($driver_y + $load_y) / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco: slew buffer [$buffer getName] for $name on [$net getName]"
  incr slew_buffers
}
report_eco "after slew buffers ($slew_buffers)"

# SETUP
# Cells are sized in place first (threshold voltage, then drive), and only
# what that leaves gets buffers.
set slow [lindex $corners 0]
set kit_setup_margin 15
if {[worst_slack $slow max] < $kit_setup_margin} {
  repair_timing -setup -setup_margin $kit_setup_margin -sequence "vt_swap,sizeup_match,sizeup" -verbose
  report_eco "after setup sizing"
}
if {[worst_slack $slow max] < $kit_setup_margin} {
  repair_timing -setup -setup_margin $kit_setup_margin -verbose
  report_eco "after setup buffering"
}

# HOLD
# Functional hold with the scan ports free, as the frozen flow repairs it,
# then shift hold under the shift constraints as sign-off reads them. The
# scan inputs are timed in shift mode only.
set kit_hold_margin 5
with_shift_ports_free {
  repair_timing -hold -hold_margin $kit_hold_margin
}
report_eco "after functional hold repair"

set ::env(SCAN_CHAIN_LIST) $results_dir/scan_chains.txt
unset_case_analysis [get_ports $shift_ports]
read_shift_constraints $::env(SHIFT_SDC)
report_eco "shift mode"
repair_timing -hold -hold_margin $kit_hold_margin
report_eco "after shift hold repair"
unset_case_analysis [get_ports $shift_held_ports]
read_constraints $timing_constraints
report_eco "functional mode"

# PLACEMENT
# Only new and grown cells may move. Every other instance is locked around
# the legaliser and gets its own status back after it.
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    lappend movable $name
    continue
  }
  lassign [dict get $frozen $name] master x y orient status
  set width [[$db findMaster $master] getWidth]
  if {[[$inst getMaster] getWidth] > $width} {
    lappend movable $name
  } elseif {$status in {PLACED LOCKED}} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: [llength $movable] new or grown cells to legalise"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen $name]} {
    $inst setPlacementStatus [lindex [dict get $frozen $name] 4]
  }
}
check_placement -verbose

# CHANGE LISTS
# A net loses its wires when its pins changed, when one of its cells moved,
# or when one of its cells took a master whose pins lie elsewhere (any change
# but a threshold-voltage twin).
proc base_cell {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set changes [open $results_dir/kit_eco_changes.txt w]
set dirty [dict create]
set counts [dict create added 0 resized 0 vt_swapped 0 moved 0]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {![dict exists $frozen $name]} {
    puts $changes "added\t$name\t$master\t[$box xMin]\t[$box yMin]"
    dict incr counts added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set dirty [[$iterm getNet] getName] 1 }
    }
    continue
  }
  lassign [dict get $frozen $name] old_master x y orient status
  set touched 0
  if {$master ne $old_master} {
    if {[base_cell $master] eq [base_cell $old_master]} {
      puts $changes "vt_swapped\t$name\t$old_master\t$master"
      dict incr counts vt_swapped
    } else {
      puts $changes "resized\t$name\t$old_master\t$master"
      dict incr counts resized
      set touched 1
    }
  }
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    puts $changes "moved\t$name\t$x $y\t[$box xMin] [$box yMin]"
    dict incr counts moved
    set touched 1
  }
  if {$touched} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set dirty [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
set removed [expr {[dict size $frozen] + [dict get $counts added] - [llength [$block getInsts]]}]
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
puts "eco: $counts"
puts $summary "eco changes: $counts"

# GLOBAL ROUTE
# Closing the incremental mode routes every net that the edits marked,
# and the guides go into the database for the detailed router.
global_route -end_incremental -congestion_report_file $reports_dir/kit_congestion.rpt
report_eco "after legalisation and global route"
close $summary
write_db $results_dir/5_kit_eco.odb
