source flow/common.tcl
source eco/metal_procs.tcl

set ::clock_tree_built 1
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set edited [dict create]
set used {}

# START STATE
set start_state [base_state]

# REGISTERS OF THE FIX
# Every register here drives its net from QN, so each net carries the
# inverse of its register.
proc inverse_of {pattern} {
  lassign [register_output $pattern] net inverted
  if {!$inverted} { error "metal2: $pattern drives its net from Q" }
  puts "metal2: $pattern on [$net getName]"
  return $net
}
set commit_n [inverse_of {u_config.commit_waiting$*}]
set clear_n {}
foreach bit {0 1 2 3} {
  lappend clear_n [inverse_of "u_config.clear_waiting\\\[$bit\\\]\$*"]
}
set ready_n [inverse_of {u_config.u_return_sync.sync_out\[1\]$*}]
set valid_n [inverse_of {u_config.u_return_sync.sync_out\[2\]$*}]
set request_n [inverse_of {u_config.u_req_sync.sync_out$*}]
set ack_n [inverse_of {u_config.cfg_ack$*}]
set pend_valid_n [inverse_of {u_config.cfg_pend_valid$*}]

# SPARE CELLS
# The nearest free spare of a kind (inv, nand, nor, and, or, oai, flop) to
# a point in database units. A spare taken leaves its tie net.
proc nearest_spare {kind x y} {
  set best ""
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_c\[0-9\]+_${kind}\[0-9\]\$" [$inst getName]]} continue
    if {[$inst getName] in $::used || ![is_free $inst]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
  }
  if {$best eq ""} { error "metal2: no free spare $kind" }
  lassign $best inst distance
  lappend ::used [$inst getName]
  take_spare $inst
  puts [format "metal2: spare %s (%s), %.1f um from its loads" [$inst getName] \
    [[$inst getMaster] getName] [expr {$distance / $::dbu}]]
  return $inst
}

# A spare gate driving a new net from the given nets, pin by pin.
proc spare_gate {kind x y output inputs} {
  set gate [nearest_spare $kind $x $y]
  foreach {pin net} $inputs { connect_pin $gate $pin $net }
  set net [odb::dbNet_create $::block $output]
  [$gate findITerm [expr {$kind eq "flop" ? "QN" : "Y"}]] connect $net
  mark $net
  $gate setDoNotTouch 1
  return $net
}

proc move_load {iterm net} {
  set old [$iterm getNet]
  mark $old
  $iterm disconnect
  $iterm connect $net
  mark $net
  puts "metal2: [pin_name $iterm] moved from [$old getName] to [$net getName]"
}

proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] -> x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Loads of a net whose cone reaches only registers that match one of the
# patterns. A load that reaches them and others stops the edit.
proc loads_reaching {net inverted patterns} {
  set found {}
  foreach load [loads_of $net $inverted] {
    set iterm [lindex $load 0]
    if {[[[$iterm getInst] getMaster] isSequential]} continue
    set ends [cone_ends $iterm]
    set inside 0
    foreach end $ends {
      foreach pattern $patterns {
        if {[string match $pattern [string map {\\ {}} $end]]} { incr inside; break }
      }
    }
    if {$inside == 0} continue
    if {$inside != [llength $ends]} {
      error "metal2: [pin_name $iterm] reaches [lsort $ends]"
    }
    lappend found $load
  }
  return $found
}

# HELD CONFIGURATION FLAG
# hold_take_config = commit_waiting | (pix_ready_ring & ~cfg_valid_ring),
# loaded with the hold register on its gated clock. The spare flop nearest a
# sink of that clock joins the sink's net, and its QN carries the flag's
# inverse to the pixel side. Its scan enable and scan input stay tied low,
# so it is on no scan chain. The gated clock reaches the flop some 30 ps
# after the ring clock reaches commit_waiting, so a spare buffer before D
# keeps hold at FF, as the hold buffer does for hold_clear.
# Inverters with an open output are the clock tree's dummy loads.
set hold_clock_net [output_net [$block findInst u_config.u_hold_gate.u_icg]]
if {$hold_clock_net eq "NULL"} { error "metal2: the hold clock gate drives no net" }
set sinks {}
set pending [list $hold_clock_net]
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next eq "NULL"} continue
      if {[string match INV* [[$inst getMaster] getName]]} { error "metal2: inverter [$inst getName] in the hold clock tree" }
      lappend pending $next
    } else {
      lappend sinks $iterm
    }
  }
}
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_c[0-9]+_flop[0-9]$} [$inst getName]] || ![is_free $inst]} continue
  lassign [$inst getLocation] spare_x spare_y
  foreach sink $sinks {
    lassign [$sink getAvgXY] -> x y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $sink $distance] }
  }
}
if {$best eq ""} { error "metal2: no free spare flop" }
lassign $best flop sink distance
set leaf_net [$sink getNet]
puts [format "metal2: spare flop %s joins %s (%d sinks of the hold clock), %.1f um from %s" [$flop getName] \
  [$leaf_net getName] [llength $sinks] [expr {$distance / $dbu}] [pin_name $sink]]
# The next-state logic sits by commit_waiting, whose net also reaches the
# read data and the transfer control there. The buffer beside it drives the
# wire to the flop, which the OAI22 alone drove at 338 ps of slew at SS.
foreach iterm [$commit_n getITerms] {
  if {[$iterm isOutputSignal]} { lassign [$iterm getAvgXY] -> x y }
}
set valid [spare_gate inv $x $y metal2_cfg_valid_ring [list A $valid_n]]
set take [spare_gate oai $x $y metal2_take_config [list A1 $ready_n A2 $valid B1 $commit_n B2 $commit_n]]
set take_delayed [spare_gate buf $x $y metal2_take_config_delayed [list A $take]]
lappend used [$flop getName]
take_spare $flop
connect_pin $flop CLK $leaf_net
connect_pin $flop D $take_delayed
set take_n [odb::dbNet_create $block u_config.hold_take_config_n]
[$flop findITerm QN] connect $take_n
mark $take_n
$flop setDoNotTouch 1

# COMMIT READ
# COMMIT reads commit_waiting | (clear_waiting != 0) | automatic_transfer
# | ~transfer_idle. In the netlist commit_waiting reaches the read data
# through one gate input, which sees ~commit_waiting. That input now takes
# ~hold_take_config_next & (clear_waiting == 0) from a spare inverter, a
# NAND2 pair, a NOR2 and an AND2, since the flag's next state is
# commit_waiting | automatic_transfer.
set read_loads [loads_reaching $commit_n 1 {u_ring_client.ring_out_data*}]
if {[llength $read_loads] != 1} { error "metal2: [llength $read_loads] loads of commit_waiting reach the read data" }
lassign [lindex $read_loads 0] read_iterm read_net read_inverted
if {!$read_inverted} { error "metal2: the read data's load sees commit_waiting in true polarity" }
lassign [centre [list $read_iterm]] x y
set low_pair [spare_gate nand $x $y metal2_clear_low [list A [lindex $clear_n 0] B [lindex $clear_n 1]]]
set high_pair [spare_gate nand $x $y metal2_clear_high [list A [lindex $clear_n 2] B [lindex $clear_n 3]]]
set none_waiting [spare_gate nor $x $y metal2_clear_none [list A $low_pair B $high_pair]]
set take_next_n [spare_gate inv $x $y metal2_take_config_n [list A $take]]
set read_idle [spare_gate and $x $y metal2_commit_read_n [list A $none_waiting B $take_next_n]]
move_load $read_iterm $read_idle

# PENDING COPY
# capture = cfg_req_pix & ~cfg_ack reaches the pending copy's clock gate,
# its valid flag and the sticky errors as the NAND2 output ~capture. The
# inputs that reach the clock gate or the valid flag take
# ~capture | (~hold_take_config & cfg_pend_valid) from a spare AND2 and OR2,
# and the sticky errors keep ~capture, since a transfer of STATUS clears
# alone still clears them. cfg_pend_valid comes from the inverter that the
# netlist already has on the register's QN.
set pend_valid ""
foreach iterm [$pend_valid_n getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [is_repeater $inst] && [string match INV* [[$inst getMaster] getName]]} {
    set pend_valid [output_net $inst]
    break
  }
}
if {$pend_valid eq "" || $pend_valid eq "NULL"} { error "metal2: no inverter on the QN of cfg_pend_valid" }
puts "metal2: cfg_pend_valid on [$pend_valid getName]"
set capture_n ""
foreach load [loads_of $request_n 1] {
  lassign $load iterm net inverted
  set inst [$iterm getInst]
  if {$inverted || ![string match NAND2* [[$inst getMaster] getName]]} continue
  foreach other [$inst getITerms] {
    if {[$other isInputSignal] && $other ne $iterm && [$other getNet] eq $ack_n} { set capture_n [output_net $inst] }
  }
}
if {$capture_n eq ""} { error "metal2: no NAND2 of cfg_req_pix and ~cfg_ack" }
puts "metal2: ~capture on [$capture_n getName]"
set config_loads [loads_reaching $capture_n 0 {u_config.u_pending_gate.* u_config.pending* u_config.cfg_pend_valid$*}]
if {[llength $config_loads] != 2} { error "metal2: [llength $config_loads] loads of ~capture reach the pending copy" }
foreach load $config_loads {
  if {[lindex $load 2]} { error "metal2: [pin_name [lindex $load 0]] sees capture in true polarity" }
}
lassign [centre [lmap load $config_loads {lindex $load 0}]] x y
set keep_config [spare_gate and $x $y metal2_keep_config [list A $take_n B $pend_valid]]
set capture_config_n [spare_gate or $x $y metal2_capture_config_n [list A [lindex $config_loads 0 1] B $keep_config]]
foreach load $config_loads { move_load [lindex $load 0] $capture_config_n }

# BASE LAYERS UNCHANGED
if {[base_state] ne $start_state} { error "metal2: the edit changed an instance" }

# WIRES
# Every edited net loses its wires and the held route draws it again: the
# new nets, the nets that gained or lost a pin, the tie nets and the hold
# clock's leaf net.
set changes [open $results_dir/metal_changes.txt w]
set held [open $results_dir/held_nets.txt w]
foreach name [lsort [dict keys $edited]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $held $name
  puts $changes "rerouted\t$name\t[llength [$net getITerms]] pins"
}
foreach name $used {
  set inst [$block findInst $name]
  puts $changes "spare\t$name\t[[$inst getMaster] getName]"
}
close $held
close $changes
puts "metal2: [llength $used] spares, [dict size $edited] nets to route"

close [open $results_dir/kit_fix_swaps.txt w]
write_db $results_dir/5_metal2_edit.odb
write_def $results_dir/5_metal2_edit.def
