source [file dirname [info script]]/common.tcl

load_stage 3_place.odb
source $::env(BLOCK_DIR)/clock.tcl
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and joined to the register tree after it. The tree is found again
# from its source, a port or a clock gate's output, since the tree builder
# renames the nets.
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $macro_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  set source [lindex [$net getBTerms] 0]
  if {$source eq ""} { set source [$net getFirstOutput] }
  lappend detached [list $pin $source]
  $pin disconnect
}

# CLOCK TREE
repair_clock_inverters
configure_cts_characterization -max_slew [expr {$clock_max_slew_ps * 1e-12}]
clock_tree_synthesis {*}$clock_tree_options

# MACRO CLOCK BUFFERS
# Macro clock pins that lie close together share a buffer at their centre.
# Its input is taken from the tree net whose arrival, with the wire to the
# buffer and the buffer's own delay, comes closest to the registers' mean
# arrival, so the macros are clocked with the registers and load no leaf.
set ::clock_tree_built 1
read_constraints $timing_constraints
estimate_parasitics -placement

proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set output [$cell getFirstOutput]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      if {[regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} {
        lappend nets [$output getNet]
      }
    }
  }
  return $found
}

proc arrival_ps {iterm} {
  sta::worst_slack_cmd max
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set corner [lindex $::corners 0]
  foreach clock [dict keys $arrivals] {
    return [expr {[dict get $arrivals $clock $corner] * 1e12}]
  }
  return ""
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc tree_clock {source} {
  foreach net [tree_nets [$source getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register_clock $iterm]} {
        set pin [get_pins "[[$iterm getInst] getName]/CLK"]
        return [lindex [dict keys [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]] 0]
      }
    }
  }
  error "no register on the clock tree of [$source getName]"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# LONG FEEDS
# A feed far from its macro buffer came near the mean on the estimate, but
# its unbuffered wire did not keep the estimate once routed: in run clean_c6
# the buffer of line-buffer banks 0 and 1 hung on a driver 280 um away, its
# input broke the slew limit, and the ECO stage's slew buffer on that wire
# clocked the two banks 61 ps earlier. A feed longer than the repeater
# spacing therefore gets repeaters (the tree's buffer) along an L from its
# driver, first along the driver's row, then up or down to the macro buffer,
# and the prediction counts each span as a buffer and a short wire. A trial
# that took only feeds within 60 um found none for six of the eight banks.
proc feed_repeaters {length} {
  return [expr {max(0, int(ceil($length / $::macro_feed_repeater_spacing)) - 1)}]
}

proc predicted_ps {driver x y} {
  lassign [pin_xy $driver] driver_x driver_y
  set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  set arrival [arrival_ps $driver]
  if {$arrival eq ""} { return "" }
  set spans [expr {[feed_repeaters $distance] + 1}]
  set span [expr {$distance / $spans}]
  return [expr {$arrival + $spans * ($::macro_buffer_delay_ps + $::macro_wire_ps_per_um2 * $span ** 2)}]
}

# Connects a macro buffer to a feed, through repeaters where the feed is
# long; a chain that the buffer had before is removed first.
proc connect_feed {buffer feed x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set input [$buffer findITerm A]
  set net [$input getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_macro_feed_* [[$driver getInst] getName]]} break
    set repeater [$driver getInst]
    set upstream [[$repeater findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
    set net $upstream
  }
  if {[$input getNet] ne "NULL"} { $input disconnect }
  lassign [pin_xy [$feed getFirstOutput]] feed_x feed_y
  set run_x [expr {abs($x - $feed_x)}]
  set length [expr {$run_x + abs($y - $feed_y)}]
  set count [feed_repeaters $length]
  set master [[ord::get_db] findMaster [lindex $::clock_buffers 0]]
  set net_in $feed
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / ($count + 1)}]
    if {$along <= $run_x} {
      set rx [expr {$feed_x + ($x > $feed_x ? $along : -$along)}]
      set ry $feed_y
    } else {
      set rx $x
      set ry [expr {$feed_y + ($y > $feed_y ? 1 : -1) * ($along - $run_x)}]
    }
    set name clkbuf_macro_feed_$::feed_repeater_index
    set repeater [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block clknet_macro_feed_$::feed_repeater_index]
    incr ::feed_repeater_index
    $out setSigType CLOCK
    [$repeater findITerm A] connect $net_in
    [$repeater findITerm Y] connect $out
    $repeater setLocation [expr {round($rx * $dbu)}] [expr {round($ry * $dbu)}]
    $repeater setPlacementStatus PLACED
    set net_in $out
  }
  $input connect $net_in
  return $count
}
set feed_repeater_index 0

# The tree net that feeds a macro buffer, through its repeaters and delay
# buffers.
proc feed_of {buffer} {
  set net [[$buffer findITerm A] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_macro_\[fd\]e* [[$driver getInst] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc best_feed {candidates x y target} {
  set best ""
  set best_error 0
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set predicted [predicted_ps $driver $x $y]
    if {$predicted eq ""} continue
    set error [expr {abs($predicted - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_error $error
    }
  }
  return $best
}

set clusters {}
foreach item $detached {
  lassign $item pin source
  lassign [pin_xy $pin] x y
  set joined 0
  for {set i 0} {$i < [llength $clusters]} {incr i} {
    lassign [lindex $clusters $i] members cluster_source
    lassign [pin_xy [lindex $members 0]] first_x first_y
    if {$cluster_source eq $source && abs($first_x - $x) + abs($first_y - $y) <= $macro_cluster_distance} {
      lset clusters $i [list [concat $members [list $pin]] $source]
      set joined 1
      break
    }
  }
  if {!$joined} { lappend clusters [list [list $pin] $source] }
}

# The candidate nets are listed before any macro buffer joins the tree.
set registers [::clock_arrival::latencies [::clock_arrival::macros]]
set candidates [dict create]
foreach cluster $clusters {
  set source [lindex $cluster 1]
  if {![dict exists $candidates $source]} {
    dict set candidates $source [tree_nets [$source getNet]]
  }
}
set buffer_master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
set macro_buffers {}
set index 0
foreach cluster $clusters {
  lassign $cluster members source
  set xs {}
  set ys {}
  foreach pin $members {
    lassign [pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set times {}
  dict for {register by_corner} [dict get $registers [tree_clock $source]] {
    lappend times [expr {[dict get $by_corner [lindex $corners 0]] * 1e12}]
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  set feed [best_feed [dict get $candidates $source] $x $y $target]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $members { $pin connect $net }
  set dbu [$block getDbUnitsPerMicron]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  connect_feed $buffer $feed $x $y
  lappend macro_buffers [list $buffer $members $target $source $x $y]
  incr index
}
detailed_placement
estimate_parasitics -placement

# The estimate leaves some error, so a buffer that misses the mean is tried
# once on the feed that its measured offset calls for, and kept there if
# that is closer.
foreach item $macro_buffers {
  lassign $item buffer members target source x y
  set offset [expr {[arrival_ps [lindex $members 0]] - $target}]
  if {abs($offset) <= $macro_clock_tolerance_ps} continue
  set first_feed [feed_of $buffer]
  connect_feed $buffer [best_feed [dict get $candidates $source] $x $y [expr {$target - $offset}]] $x $y
  estimate_parasitics -placement
  if {abs([arrival_ps [lindex $members 0]] - $target) > abs($offset)} {
    connect_feed $buffer $first_feed $x $y
    estimate_parasitics -placement
  }
}

# A feed can only be as late as the leaf nets near the macros, and next to
# the line-buffer channels those leaves are early: in run clean_c5 banks 4 to 7
# stayed 44 to 65 ps ahead of the mean on the latest feed, and the macros
# were clocked 51 ps before the earliest register at sign-off. A buffer that
# is still early gets delay buffers in front of it, one at a time, for as
# long as each one brings its macros closer to the mean.
set delay_master [[ord::get_db] findMaster $macro_delay_buffer]
set delay_index 0
foreach item $macro_buffers {
  lassign $item buffer members target source x y
  set offset [expr {[arrival_ps [lindex $members 0]] - $target}]
  set input [$buffer findITerm A]
  for {set added 0} {$offset < -$macro_clock_tolerance_ps && $added < $macro_delay_buffers_max} {incr added} {
    set feed [$input getNet]
    set delay [odb::dbInst_create $block $delay_master clkbuf_macro_delay_$delay_index]
    set net [odb::dbNet_create $block clknet_macro_delay_$delay_index]
    incr delay_index
    $net setSigType CLOCK
    [$delay findITerm A] connect $feed
    [$delay findITerm Y] connect $net
    $input disconnect
    $input connect $net
    $delay setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $delay setPlacementStatus PLACED
    estimate_parasitics -placement
    set delayed [expr {[arrival_ps [lindex $members 0]] - $target}]
    if {abs($delayed) >= abs($offset)} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $delay
      odb::dbNet_destroy $net
      estimate_parasitics -placement
      break
    }
    set offset $delayed
  }
}
puts "macro clock: $delay_index delay buffers and $feed_repeater_index feed repeaters ahead of the macro clock buffers"
detailed_placement
estimate_parasitics -placement

set offsets {}
foreach item $macro_buffers {
  lassign $item buffer members target
  foreach pin $members {
    set offset [expr {[arrival_ps $pin] - $target}]
    lappend offsets $offset
    puts [format "macro clock: %s from %s, %+.1f ps from the register mean" [[$pin getInst] getName] \
      [[feed_of $buffer] getName] $offset]
  }
}

# TIMING REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints
# are read again now that the macros are on it too.
read_constraints $timing_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $clock_setup_margin
repair_hold
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $reports_dir/4_cts_skew.rpt
write_stage_report 4_cts [concat [clock_spread] [list macro_clock_offset_ps [format "%.1f %.1f" \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]]]
write_stage 4_cts
