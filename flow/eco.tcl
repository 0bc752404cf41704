source [file dirname [info script]]/common.tcl

# METAL-FREE TIMING ECO
# The routed database is repaired by threshold-voltage swaps alone. The
# kit's LVT, RVT and SLVT twins of a cell have the same outline and the same
# pin shapes, so a swap changes no wire and the routing stays as it is: the
# stage needs no router run and its parasitics are those of the routed
# database. Setup misses take the faster twin, hold misses the slower one,
# and a net over the slew limit gets a faster driver. What these swaps can't
# mend is reported and left to the next stage's checks.

set ::clock_tree_built 1
load_stage 5_route.odb
source $::env(BLOCK_DIR)/eco.tcl
set block [ord::get_db_block]

# EXTRACTED PARASITICS
# Each corner reads the SPEF on its own annotation.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/5_eco_route.spef
foreach corner $corners {
  read_spef -corner $corner $results_dir/5_eco_route.spef
}

proc slew_violations {} {
  tee -variable report -quiet {report_check_types -max_slew -violators}
  return [regexp -all {\(VIOLATED\)} $report]
}

proc report_eco {label} {
  set line "eco $label:"
  foreach corner $::corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  append line " [slew_violations] slew violations"
  puts $line
  return $line
}
set before [report_eco before]

# Every instance's master before the repair, to list the swaps at the end.
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SWAPS
# Only combinational cells off the clock network are swapped; flip-flops,
# clock gates and clock buffers keep their masters.
proc twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} { return "" }
  if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} { return "" }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return "" }
  }
  return $name
}

proc swappable {cell} {
  set inst [$::block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} { return 0 }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} { return 0 }
  if {[string match ICG* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc swap {cell vt} {
  set name [twin [get_property $cell ref_name] $vt]
  if {$name eq "" || ![swappable $cell]} { return 0 }
  replace_cell $cell [lindex [get_lib_cells */$name] 0]
  return 1
}

proc vt_of {cell} {
  regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt
  return $vt
}

# An endpoint is a register pin or an output port.
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  return [expr {$pin ne "" ? $pin : [get_ports $name]}]
}

proc worst_slack_to {endpoint corner side} {
  set slack ""
  foreach path [find_timing_paths -to [endpoint_object $endpoint] -scenes $corner -path_delay $side -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

# Cells on a path's data part, from its end back to its start.
proc path_cells {path} {
  set cells {}
  foreach point [lreverse [get_property $path points]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { lappend cells $cell }
  }
  return $cells
}

# A swap marks its nets for the global router, which must be open in its
# incremental mode for that (the resizer stops otherwise). It is never closed:
# closing it removes the wires of every marked net, which left 21 nets open
# in the first run of this stage. The swapped cells' pins lie where they lay,
# so the wires stay valid as they are.
global_route -start_incremental

# SETUP
# The resizer's own search, restricted to swaps, up to the margin.
repair_timing -setup -sequence vt_swap -setup_margin $eco_setup_margin -verbose
set after_setup [report_eco "after setup swaps"]

# HOLD
# Each hold miss at the fast corner slows its path's cells, from the
# endpoint back, to the next slower twin, where the cell's own setup slack at
# the slow corner keeps the guard; it stops once the path meets the margin.
set fast [lindex $corners end]
set slow [lindex $corners 0]
set hold_swaps 0
set hold_left 0
# Paths go stale once a cell is swapped, so the endpoints are listed first
# and each one's worst path is found again before and after every swap.
proc worst_path_cells {endpoint corner} {
  set names {}
  foreach path [find_timing_paths -to [endpoint_object $endpoint] -scenes $corner -path_delay min -group_path_count 1] {
    foreach cell [path_cells $path] { lappend names [get_full_name $cell] }
  }
  return $names
}
set endpoints {}
foreach path [find_timing_paths -path_delay min -scenes $fast -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $eco_hold_margin] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach endpoint $endpoints {
  foreach name [worst_path_cells $endpoint $fast] {
    set cell [get_cells $name]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    if {[get_property $output slack_max] < $eco_hold_setup_guard} continue
    set slower [dict get {SL R L R R ""} [vt_of $cell]]
    if {$slower eq "" || ![swap $cell $slower]} continue
    incr hold_swaps
    if {[worst_slack_to $endpoint $fast min] >= $eco_hold_margin} break
  }
  if {[worst_slack_to $endpoint $fast min] < 0} { incr hold_left }
}
set after_hold [report_eco "after hold swaps ($hold_swaps swaps, $hold_left endpoints still missing)"]

# SLEW
# The driver of each net over the limit takes its fastest twin.
set slew_swaps 0
tee -variable report -quiet {report_check_types -max_slew -violators}
foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $pin]] }
  if {$net eq ""} continue
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {[swap [get_cells -of_objects $driver] SL]} { incr slew_swaps }
  }
}
set after [report_eco "after slew swaps ($slew_swaps swaps)"]

write_stage_report 5_eco [list eco_before $before eco_after $after \
  eco_hold_swaps $hold_swaps eco_hold_left $hold_left eco_slew_swaps $slew_swaps]

# THE ECO DATABASE
# Extraction drops the detailed router's patches from the database in
# memory (116,872 in the routed DEF, 171 after an extracted database had been
# written), so this session's database is not written. The swaps are listed
# and applied to a fresh copy of the routed database in a session of its own.
set list [open $results_dir/5_eco_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters [$inst getName]]} {
    puts $list "[$inst getName]\t$master"
    incr count
  }
}
close $list
puts "eco: $count swaps listed"
exec openroad -threads $::env(THREADS) -no_init -exit [file dirname [info script]]/eco_apply.tcl >@ stdout 2>@ stderr
