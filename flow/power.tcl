source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extract.tcl

set ::clock_tree_built 1
load_stage 6_final.odb

# PARASITICS
# Read as the finish stage reads them after extraction. The drop analysis
# takes the vias' resistance from the database, so the cut resistances are
# set as there.
set spef $results_dir/6_final.spef
set_cut_resistance
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_constraints $timing_constraints
foreach corner $corners {
  read_spef -corner $corner $spef
}

# ACTIVITY
set activity $::env(ACTIVITY)
set vcd $::env(ACTIVITY_VCD)
read_vcd -scope $::env(ACTIVITY_SCOPE) $vcd
tee -variable annotation {report_activity_annotation}

# POWER
report_power -scene slow -digits 4 > $reports_dir/power_${activity}.rpt

# STATIC DROP
# The macros' power is set by hand as in the finish stage. PDNSim adds it to
# the timer's own figure for the macros.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
  }
}
set drop {}
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -corner slow \
    -voltage_file $reports_dir/power_${activity}_drop_$net.csv -error_file $reports_dir/power_${activity}_grid_$net.rpt]
  foreach {label key} {Worstcase worst Average average} {
    if {![regexp "$label IR drop\\s*:\\s*(\\S+)\\s*V" $analysis -> volts]} {
      error "analyze_power_grid on $net printed no $label drop"
    }
    lappend drop ir_drop_${key}_${net}_mv [format %.2f [expr {1000 * $volts}]]
  }
}

# SUMMARY
# A trace whose names miss the netlist's leaves most pins at the default
# activity, which is the estimate this stage replaces, so that stops it.
set annotated 0
regexp -line {^vcd\s+(\d+)} $annotation -> annotated
if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "report_activity_annotation gave no count of unannotated pins"
}
set annotated_pct [expr {100.0 * $annotated / ($annotated + $unannotated)}]

set power [exec cat $reports_dir/power_${activity}.rpt]
set figures [list annotated_pins $annotated unannotated_pins $unannotated annotated_pins_pct [format %.1f $annotated_pct]]
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $power -> internal switching leakage total]} {
    error "report_power gave no $group row"
  }
  lappend figures power_[string tolower $group]_mw [format %.3f [expr {1000 * $total}]]
}
set figures [concat $figures $drop]

set summary [open $reports_dir/power_${activity}_summary.rpt w]
puts $summary "activity $activity"
puts $summary "activity_file $vcd"
puts $summary "database $results_dir/6_final.odb"
puts $summary "corner slow"
puts $summary [exec cat [file dirname $vcd]/window.txt]
foreach {key value} $figures {
  puts $summary "$key $value"
}
close $summary
puts [exec cat $reports_dir/power_${activity}_summary.rpt]

if {$annotated_pct < 95.0} {
  error [format "the trace annotates %.1f%% of the pins" $annotated_pct]
}
