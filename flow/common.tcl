set_thread_count $::env(THREADS)

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set results_dir $::env(RESULTS_DIR)
set reports_dir $results_dir/reports
file mkdir $reports_dir

source $::env(BLOCK_DIR)/setup.tcl

# LIBRARIES
# The kit's Liberty repeats STA-1212 (timing groups on output pins) thousands
# of times, and its fast RVT SIMPLE view lacks some arcs of the slow one
# (STA-1111). The fakeram views are one file read for both corners (STA-1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

proc read_technology {} {
  read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $::cell_vts {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

# Cell libraries go first: the first Liberty read sets the time unit (ps), and
# the fakeram views are in ns. A session that writes timing views loads one
# corner alone.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt $::lib_vts {
    foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
      lassign [split $group _] name date
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${name}_${vt}_${tag}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
  }
}

# PARASITICS
proc set_parasitics {} {
  source $::platform_dir/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_global_routing_layer_adjustment $::signal_layers $::routing_adjustment
}

# CONSTRAINTS
# Read the SDC and stop on any warning, so that a name which matches nothing
# fails the stage instead of dropping a constraint.
proc read_constraints {sdc} {
  tee -variable messages -quiet [list read_sdc $sdc]
  puts $messages
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    error "$sdc: the constraints do not read cleanly"
  }
}

# Ports that only a set_max_delay bounds, such as asynchronous resets, have no
# input delay by design, so that check is left out.
proc check_constraints {} {
  tee -variable messages -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
  puts $messages
  if {[string trim $messages] ne ""} {
    error "check_setup reports unconstrained or unclocked logic"
  }
}

set timing_constraints $::env(FUNC_SDC)

proc load_stage {odb} {
  read_db $::results_dir/$odb
  set_parasitics
  set_dont_use $::dont_use_cells
  read_constraints $::timing_constraints
}

# SHIFT PORTS
# The functional constraints hold scan shift off, so the scan enable and
# inputs would get no port buffers, no buffer tree and no hold repair on the
# shift paths. They are freed for those repairs, and the constraints are read
# again after them. Hold does not depend on the period, so shift hold is
# repaired at the functional one.
proc with_shift_ports_free {body} {
  unset_case_analysis [get_ports $::shift_ports]
  uplevel 1 $body
  read_constraints $::timing_constraints
}

# The functional constraints hold the scan inputs at 0, so the paths from
# them into each chain's first flop are timed only in the shift mode. Once
# the chains are stitched, hold is repaired once more under the shift
# constraints, with each scan port on its chain's clock. Those constraints
# also hold the resets, which the functional ones leave free, so that case
# is undone before the functional constraints are read again.
proc repair_hold {{margin ""}} {
  if {$margin eq ""} { set margin $::hold_margin }
  with_shift_ports_free {
    repair_timing -hold -hold_margin $margin
  }
  set chains $::results_dir/scan_chains.txt
  if {[file exists $chains]} {
    set ::env(SCAN_CHAIN_LIST) $chains
    unset_case_analysis [get_ports $::shift_ports]
    read_constraints $::env(SHIFT_SDC)
    # OpenSTA passes no clock edge through a clock gate whose scan enable is
    # held at 1, which would leave the gated registers untimed; left free,
    # the enable still lets every scan input path be timed for hold.
    unset_case_analysis [get_ports $::scan_enable_port]
    repair_timing -hold -hold_margin $margin
    unset_case_analysis [get_ports $::shift_held_ports]
    read_constraints $::timing_constraints
  }
}

# CHECKS
# A failed check keeps the database as STAGE_failed.odb for inspection.
proc run_check {stage check} {
  if {[catch {uplevel #0 $check} message]} {
    write_db $::results_dir/${stage}_failed.odb
    error $message
  }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::reports_dir/grid_$net.rpt
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    foreach other $boxes {
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macro [$inst getName] overlaps another"
      }
    }
    lappend boxes $box
  }
}

# REPORTS
# Spread of the register clock arrivals of each clock at the first corner,
# from the same measurement that the port budgets use.
proc clock_spread {} {
  set spread {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      lappend times [expr {[dict get $corners [lindex $::corners 0]] * 1e12}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend spread clock_${clock}_latency_ps [format "%.1f %.1f %.1f" \
      [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
  }
  return $spread
}

proc core_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight]}]
  }
  return [expr {100.0 * $used / ([$core dx] * [$core dy])}]
}

proc worst_slack {corner side {group ""}} {
  set options [list -scenes $corner -path_delay $side -sort_by_slack -group_path_count 1]
  if {$group ne ""} { lappend options -path_group $group }
  set slack ""
  foreach path [find_timing_paths {*}$options] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}

proc total_negative_slack {corner side} {
  set total 0.0
  foreach path [find_timing_paths -scenes $corner -path_delay $side -endpoint_path_count 1 -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc write_stage_report {stage {extra {}}} {
  set block [ord::get_db_block]
  set counts [dict create]
  set vts [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER"} continue
    incr cells
    if {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts tap
    } elseif {[$master isSequential]} {
      dict incr counts sequential
    } else {
      dict incr counts logic
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr vts $vt }
  }
  set file [open $::reports_dir/$stage.rpt w]
  puts $file "stage $stage"
  puts $file [format "utilization_pct %.1f" [core_utilization]]
  puts $file "instances $cells"
  dict for {kind count} $counts { puts $file "instances_$kind $count" }
  foreach vt {L R SL} {
    set count [expr {[dict exists $vts $vt] ? [dict get $vts $vt] : 0}]
    puts $file "cells_vt_$vt $count"
  }
  set total [tcl::mathop::+ 0 {*}[dict values $vts]]
  if {$total > 0} {
    set slvt [expr {[dict exists $vts SL] ? [dict get $vts SL] : 0}]
    puts $file [format "slvt_share_pct %.1f" [expr {100.0 * $slvt / $total}]]
  }
  foreach corner $::corners {
    foreach clock [all_clocks] {
      set name [get_name $clock]
      set slack [worst_slack $corner max $name]
      if {$slack ne ""} { puts $file [format "setup_wns_${corner}_${name}_ps %.1f" $slack] }
    }
    set slack [worst_slack $corner max]
    puts $file [format "setup_wns_${corner}_ps %.1f" [expr {$slack eq "" ? 0 : $slack}]]
    puts $file [format "setup_tns_${corner}_ps %.1f" [total_negative_slack $corner max]]
    set slack [worst_slack $corner min]
    puts $file [format "hold_wns_${corner}_ps %.1f" [expr {$slack eq "" ? 0 : $slack}]]
    puts $file [format "hold_tns_${corner}_ps %.1f" [total_negative_slack $corner min]]
  }
  foreach {key value} $extra { puts $file "$key $value" }
  close $file
  puts [exec cat $::reports_dir/$stage.rpt]

  report_checks -scenes [lindex $::corners 0] -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::reports_dir/${stage}_setup.rpt
  report_checks -scenes [lindex $::corners end] -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $::reports_dir/${stage}_hold.rpt
}

proc write_stage {stage} {
  write_db $::results_dir/$stage.odb
}
