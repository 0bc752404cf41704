source flow/common.tcl

set ::clock_tree_built 1
load_stage $::env(TRIAL_DB)
source $::env(BLOCK_DIR)/clock.tcl
set block [ord::get_db_block]
set kit_dir $::env(KIT_UPDATE_DIR)
define_process_corner -ext_model_index 0 X

proc slvt_share {} {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt] || [string match TAPCELL* $name]} continue
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    incr total
    if {$vt eq "SL"} { incr slvt }
  }
  return [format %.1f [expr {100.0 * $slvt / $total}]]
}

proc timing_summary {label spef} {
  read_spef -corner slow $spef
  set wns [worst_slack slow max]
  set failing [llength [find_timing_paths -scenes slow -path_delay max -endpoint_path_count 1 -group_path_count 100000 -slack_max 0]]
  puts [format "TRIAL %s setup_wns_slow_ps %.1f failing_endpoints %d slvt_share_pct %s" $label $wns $failing [slvt_share]]
  report_checks -scenes slow -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $::reports_dir/trial_r4_${label}_endpoints.rpt
  report_checks -scenes slow -path_delay max -format full_clock_expanded > $::reports_dir/trial_r4_${label}_path.rpt
}

# FROZEN DATABASE
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/trial_r4_before.spef
timing_summary before $results_dir/trial_r4_before.spef

# BANNED CELLS
# Each banned gate becomes its xp5 twin and each SLVT flop its LVT twin. The
# twins are not the same width, so the placement is not legal; the trial only
# times the result.
set db [ord::get_db]
set swapped 0
foreach name [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"] {
  set banned($name) 1
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![info exists banned($name)]} continue
  if {[regexp {^((AOI|OAI)\d+)x1_(ASAP7_75t_\w+)$} $name -> gate type suffix]} {
    set twin ${gate}xp5_$suffix
  } else {
    regsub {_SL$} $name {_L} twin
  }
  $inst swapMaster [$db findMaster $twin]
  incr swapped
}
puts "TRIAL swapped $swapped banned instances"

# RAISED CAPACITANCE
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $results_dir/trial_r4_after.spef
timing_summary after $results_dir/trial_r4_after.spef
