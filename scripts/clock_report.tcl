proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts stderr "clock_report: $message"
  exit 2
}

set database [setting CLOCK_DB]
set spef [setting CLOCK_SPEF]
set corner [setting CLOCK_CORNER]
set output [setting CLOCK_REPORT]
set sdc [setting CLOCK_SDC constraints/rmsc_func.sdc]
set clocks [setting CLOCK_NAMES {pix_clk ring_clk}]
foreach {name value} [list CLOCK_DB $database CLOCK_SPEF $spef CLOCK_REPORT $output] {
  if {$value eq ""} { fail "$name is not set" }
}
if {$corner ni {SS TT FF}} { fail "CLOCK_CORNER must be SS, TT or FF, not '$corner'" }
# CLOCK_SPEF=estimate times an unrouted database (tree stage or global
# route) on the placement estimate, with the flow's clock wires on M5; that
# mode is a probe for comparing trees, not a report of record.
set estimate [expr {$spef eq "estimate"}]
foreach file [concat $database [expr {$estimate ? {} : [list $spef]}] $sdc] {
  if {![file readable $file]} { fail "$file can't be read" }
}

# TARGETS
# Clock-pin slew is judged at TT only, where sign-off holds it to 60 ps; the
# target keeps 10% of that as margin. The skew and insertion targets follow
# the clean_c3 database at each corner, a few ps above its figures, so that a
# worse tree fails. CLOCK_TARGET_<clock>_<key>_PS overrides one of them.
set slew_limit_ps [setting CLOCK_SLEW_LIMIT_PS 60]
set default_targets {
  SS {slew {} pix_clk {register_skew 85 total_skew 95 insertion 390} ring_clk {register_skew 35 total_skew 35 insertion 270}}
  TT {slew 54 pix_clk {register_skew 65 total_skew 70 insertion 300} ring_clk {register_skew 25 total_skew 25 insertion 200}}
  FF {slew {} pix_clk {register_skew 60 total_skew 60 insertion 255} ring_clk {register_skew 20 total_skew 20 insertion 165}}
}
set slew_target_ps [setting CLOCK_SLEW_TARGET_PS [dict get $default_targets $corner slew]]
proc target {clock key} {
  set default ""
  if {[dict exists $::default_targets $::corner $clock $key]} {
    set default [dict get $::default_targets $::corner $clock $key]
  }
  return [setting CLOCK_TARGET_${clock}_${key}_PS $default]
}

# LIBRARIES
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120} {
    lassign [split $group _] name date
    read_liberty $nldm/asap7sc7p5t_${name}_${vt}_${corner}_nldm_${date}.lib.gz
  }
  read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_128x64} {
  read_liberty $nldm/$macro.lib
}

# DESIGN AND PARASITICS
# The SPEF is read again after the constraints, since their arrival search
# keeps the nets' reduced models.
read_db $database
if {$estimate} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
tee -variable messages -quiet [list read_sdc $sdc]
puts $messages
if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} { fail "$sdc does not read cleanly" }
if {$estimate} {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

# Every driver on the clock network that has a load must be annotated.
if {!$estimate} {
  tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "report_parasitic_annotation can't be read"
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || ![sta::is_clock $pin]} continue
    # The tree's dummy loads (clkload*) drive nothing.
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || [get_pins -quiet -of_objects $net -filter "direction == input"] eq ""} continue
    lappend bare $name
  }
  if {[llength $bare]} {
    fail "[llength $bare] clock-network drivers have no parasitics from $spef, first [lrange $bare 0 4]"
  }
}

# SINKS
# Arrival is the propagated latency of the active edge at the clock pin,
# midway between early and late, as for the port budgets. Clock gates are no
# sinks; macros are counted apart.
sta::worst_slack_cmd max
set macro_masters [::clock_arrival::macros]
set sinks {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} continue
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters ? "macro" : "register"}]
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
    lappend sinks [list $clock $kind [get_full_name $pin] [expr {1e12 * [lindex $corners 1]}] $slew $pin]
  }
}

# Slew is taken at every clock pin, clock gates included.
set slews {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {1e12 * max([$vertex slew rise max], [$vertex slew fall max])}]
  foreach clock [get_property $pin clocks] {
    lappend slews [list [get_name $clock] [get_full_name $pin] $slew]
  }
}

# REPORT
proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines [list "database $database" "spef $spef" "corner $corner" "sdc $sdc"]
set verdicts {}
set missed 0
proc judge {label value limit} {
  if {$limit eq ""} return
  set pass [expr {$value <= $limit}]
  lappend ::verdicts [format "verdict %s %.1f <= %s %s" $label $value $limit [expr {$pass ? "PASS" : "FAIL"}]]
  if {!$pass} { incr ::missed }
}

foreach clock $clocks {
  if {[get_clocks -quiet $clock] eq ""} { fail "$sdc defines no clock $clock" }
  set registers {}
  set macros {}
  foreach sink $sinks {
    lassign $sink name kind pin arrival
    if {$name ne $clock} continue
    if {$kind eq "macro"} { lappend macros $arrival } else { lappend registers $arrival }
  }
  if {![llength $registers]} { fail "$clock reaches no register clock pin with a propagated arrival" }
  lassign [spread $registers] low mean high
  lappend lines [format "%s_registers %d" $clock [llength $registers]]
  lappend lines [format "%s_register_insertion_ps %.1f %.1f %.1f" $clock $low $mean $high]
  set register_skew [expr {$high - $low}]
  lappend lines [format "%s_register_skew_ps %.1f" $clock $register_skew]
  set total_skew $register_skew
  lappend lines [format "%s_macros %d" $clock [llength $macros]]
  if {[llength $macros]} {
    lassign [spread $macros] macro_low macro_mean macro_high
    lappend lines [format "%s_macro_insertion_ps %.1f %.1f %.1f" $clock $macro_low $macro_mean $macro_high]
    set total_skew [expr {max($high, $macro_high) - min($low, $macro_low)}]
  }
  lappend lines [format "%s_total_skew_ps %.1f" $clock $total_skew]

  set worst ""
  set over 0
  foreach item $slews {
    lassign $item name pin slew
    if {$name ne $clock} continue
    if {$worst eq "" || $slew > [lindex $worst 1]} { set worst [list $pin $slew] }
    if {$slew > $slew_limit_ps} { incr over }
  }
  lappend lines [format "%s_worst_slew_ps %.1f %s" $clock [lindex $worst 1] [lindex $worst 0]]
  lappend lines [format "%s_pins_over_%g_ps %d" $clock $slew_limit_ps $over]

  judge "${clock}_worst_slew_ps" [lindex $worst 1] $slew_target_ps
  judge "${clock}_register_skew_ps" $register_skew [target $clock register_skew]
  judge "${clock}_total_skew_ps" $total_skew [target $clock total_skew]
  judge "${clock}_insertion_max_ps" $high [target $clock insertion]
}

set file [open $output w]
puts $file [join [concat $lines $verdicts] "\n"]
close $file
puts [join [concat $lines $verdicts] "\n"]

# The sink list is written on request, for a look at the tree's branches.
set sink_file [setting CLOCK_SINKS]
if {$sink_file ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $sink_file w]
  puts $file "clock\tkind\tpin\tarrival_ps\tslew_ps\tx_um\ty_um\tdepth\tgate"
  foreach sink $sinks {
    lassign $sink clock kind name arrival slew pin
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Walk back to the clock port, counting cells and noting the nearest gate.
    set depth 0
    set gate -
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set cell [$driver getInst]
      incr depth
      set master [[$cell getMaster] getName]
      if {[string match ICG* $master]} {
        if {$gate eq "-"} { set gate [$cell getName] }
        set input [$cell findITerm CLK]
      } else {
        set input [lindex [lmap iterm [$cell getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
      }
      if {$input eq ""} break
      set net [$input getNet]
    }
    puts $file [format "%s\t%s\t%s\t%.1f\t%.1f\t%.2f\t%.2f\t%d\t%s" $clock $kind $name $arrival $slew $x $y $depth $gate]
  }
  close $file
}

if {$missed > 0} {
  puts stderr "clock_report: $missed targets missed at $corner"
  exit 1
}
