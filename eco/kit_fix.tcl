source flow/common.tcl
source eco/kit_shift.tcl

# POST-ROUTE SWAPS
# The ECO session times the nets that it changes with their pins' load
# alone, so the routed ECO can read worse than the session did: on the
# clean_c6 database it came to -15.3 ps of SS setup from the session's
# +15.7 ps, and one scan-enable pin of a clock gate to 328 ps of slew
# against 320. This stage extracts the routed ECO with the raised rules and
# mends what is left by threshold-voltage swaps alone. A flavour twin has the
# same outline and pins, so no wire changes. The session is never written,
# since extraction drops the router's patches from the database; the swaps
# are listed, and eco/kit_finish.tcl makes them on the routed database.

set ::clock_tree_built 1
set kit_dir $::env(KIT_UPDATE_DIR)
read_db $results_dir/5_kit_route.odb
set_parasitics
source $kit_dir/setRC.tcl
set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]
set_dont_use $dont_use_cells
foreach name $banned {
  if {[get_lib_cells -quiet */$name] ne ""} { set_dont_use [get_lib_cells */$name] }
}
read_constraints $timing_constraints
source flow/extract.tcl
extract_routed $results_dir/kit_route.spef $kit_dir/rcx_patterns.rules
set block [ord::get_db_block]

proc slew_violations {} {
  tee -variable report -quiet {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {\(VIOLATED\)} $report]
}
set summary [open $results_dir/kit_fix_summary.txt w]
proc report_fix {label} {
  set line "fix $label:"
  foreach corner $::corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [worst_slack $corner max] [worst_slack $corner min]]
  }
  append line " [slew_violations] slew and capacitance violations"
  puts $line
  puts $::summary $line
  flush $::summary
}

set masters_before [dict create]
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
report_fix "routed ECO, extracted"

# SETUP
# The resizer's own search, restricted to swaps.
set kit_fix_setup_margin 5
global_route -start_incremental
set slow [lindex $corners 0]
if {[worst_slack $slow max] < $kit_fix_setup_margin} {
  repair_timing -setup -sequence vt_swap -setup_margin $kit_fix_setup_margin -verbose
  report_fix "after setup swaps"
}

# SLEW
# Each data driver of a pin over the limit takes its SLVT twin.
proc twin {master vt} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$vt" name]} { return "" }
  if {$name eq $master || [get_lib_cells -quiet */$name] eq ""} { return "" }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} { return "" }
  }
  if {$name in $::banned} { return "" }
  return $name
}
set slew_swaps 0
tee -variable report {report_check_types -max_slew -max_capacitance -violators}
foreach {-> pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq ""} { set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]] }
  if {$net eq ""} { error "fix: the slew report names $pin, whose net the timer cannot find" }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "" && $db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"} {
    error "fix: clock net [get_full_name $net] is over a limit; no swap mends it here"
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [twin [get_property $cell ref_name] SL]
    if {$name eq "" || [[[ord::get_db] findMaster $name] isSequential]} continue
    replace_cell $cell [lindex [get_lib_cells */$name] 0]
    incr slew_swaps
  }
}
report_fix "after slew swaps ($slew_swaps)"
report_check_types -max_slew -max_capacitance -violators

# HOLD AND SHIFT MODE
# Faster cells take hold slack, which swaps can't give back, so the stage
# fails if hold is missed in either mode.
set misses {}
foreach corner $corners {
  if {[worst_slack $corner min] < 0} { lappend misses "func $corner" }
}
set ::env(SCAN_CHAIN_LIST) $results_dir/scan_chains.txt
unset_case_analysis [get_ports $shift_ports]
read_shift_constraints $::env(SHIFT_SDC)
report_fix "shift mode"
foreach corner $corners {
  if {[worst_slack $corner min] < 0} { lappend misses "shift $corner" }
}

# THE SWAP LIST
set swaps [open $results_dir/kit_fix_swaps.txt w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters_before $name]} { error "fix: instance $name is new; only swaps are allowed here" }
  if {[dict get $masters_before $name] ne $master} {
    if {[[$inst getMaster] getWidth] != [[[ord::get_db] findMaster [dict get $masters_before $name]] getWidth]} {
      error "fix: $name changed outline ([dict get $masters_before $name] to $master)"
    }
    puts $swaps "$name\t[dict get $masters_before $name]\t$master"
    incr count
  }
}
if {[llength [$block getInsts]] != [dict size $masters_before]} { error "fix: the instance count changed" }
close $swaps
puts $summary "fix: $count threshold-voltage swaps listed"
close $summary
puts "fix: $count threshold-voltage swaps listed"
if {[llength $misses]} { error "fix: hold missed after the swaps: $misses" }
