source flow/common.tcl
source eco/metal_procs.tcl

set ::clock_tree_built 1
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# START STATE
# The base layers must come out as they went in: every instance with its
# master, place and orientation, the fill included.
set start_state [base_state]

# REGISTERS OF THE FIX
# The response now also waits for the synchronised acknowledge to fall:
# response_ready = read_pending & ~mem_req & ~mem_ack_ring. In the netlist
# the request reaches the response logic through one gate input, which
# takes mem_req | mem_ack_ring (or its inverse) in its place. The other
# readers of mem_req keep it: the synchroniser, the read lane's clock gate,
# the request's own next state and the scan chain.
lassign [register_output {u_ring_client.mem_req$*}] request_net request_inverted
lassign [register_output {u_ring_client.u_ack_sync.sync_out$*}] ack_net ack_inverted
puts "metal: mem_req on [$request_net getName] (inverted $request_inverted), mem_ack_ring on [$ack_net getName] (inverted $ack_inverted)"

# A load moves when all that it reaches is the response: the read's pending
# flag and the outgoing slot's registers.
proc is_response {end} {
  return [expr {[string match {u_ring_client.read_pending$*} $end] || [string match {u_ring_client.ring_out_*} $end]}]
}
set moved {}
foreach load [loads_of $request_net $request_inverted] {
  lassign $load iterm net inverted
  if {[[[$iterm getInst] getMaster] isSequential]} {
    puts "metal: kept [pin_name $iterm], a register pin"
    continue
  }
  set ends [cone_ends $iterm]
  set inside 0
  foreach end $ends { incr inside [is_response $end] }
  if {$inside == 0} {
    puts "metal: kept [pin_name $iterm], reaches [lsort $ends]"
    continue
  }
  if {$inside != [llength $ends]} {
    error "metal: [pin_name $iterm] reaches the response and [expr {[llength $ends] - $inside}] other registers"
  }
  puts "metal: moving [pin_name $iterm] ([[[$iterm getInst] getMaster] getName]), reaches $inside response registers"
  lappend moved $load
}
if {[llength $moved] == 0} { error "metal: no load of mem_req reaches the response" }
set polarities [lsort -unique [lmap load $moved {lindex $load 2}]]
set nets [lsort -unique [lmap load $moved {[lindex $load 1] getName}]]
if {[llength $polarities] != 1 || [llength $nets] != 1} {
  error "metal: the response loads sit on [join $nets {, }] in polarities $polarities"
}
set load_inverted [lindex $polarities 0]
set load_net [lindex $moved 0 1]

# SPARE CELLS
# A load that sees ~mem_req takes ~mem_req & ~mem_ack_ring from a spare
# AND2, one that sees mem_req takes mem_req | mem_ack_ring from a spare OR2.
# The acknowledge is taken in the same polarity, through a spare inverter
# where its register gives the other one.
set gate_kind [expr {$load_inverted ? "and" : "or"}]
set need_inverter [expr {$ack_inverted != $load_inverted}]

set xs {}
set ys {}
foreach load $moved {
  lassign [[lindex $load 0] getAvgXY] -> x y
  lappend xs $x
  lappend ys $y
}
set load_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set load_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set best ""
foreach inst [$block getInsts] {
  if {![regexp {^spare_(c[0-9]+)_} [$inst getName]]} continue
  if {![string match ${gate_kind}? [lindex [split [$inst getName] _] 2]]} continue
  if {![is_free $inst]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - $load_x, $y - $load_y) / $dbu}]
  if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
}
if {$best eq ""} { error "metal: no free spare $gate_kind gate" }
lassign $best gate distance
regexp {^spare_(c[0-9]+)_} [$gate getName] -> cluster
puts [format "metal: spare %s (%s) of cluster %s, %.1f um from the loads" [$gate getName] \
  [[$gate getMaster] getName] $cluster $distance]

# EDIT
set edited [dict create]

take_spare $gate
set ack_input $ack_net
if {$need_inverter} {
  set inverter ""
  foreach kind {inv0 inv1} {
    set candidate [$block findInst spare_${cluster}_$kind]
    if {$candidate ne "NULL" && [is_free $candidate]} { set inverter $candidate; break }
  }
  if {$inverter eq ""} { error "metal: cluster $cluster has no free inverter" }
  take_spare $inverter
  set ack_input [odb::dbNet_create $block metal_ack_ring_inverted]
  connect_pin $inverter A $ack_net
  [$inverter findITerm Y] connect $ack_input
  mark $ack_input
  $inverter setDoNotTouch 1
}
set response_net [odb::dbNet_create $block metal_response_request]
connect_pin $gate A $load_net
connect_pin $gate B $ack_input
[$gate findITerm Y] connect $response_net
mark $response_net
foreach load $moved {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $response_net
  puts "metal: [pin_name $iterm] moved from [$load_net getName] to [$response_net getName]"
}
mark $load_net
$gate setDoNotTouch 1

# BASE LAYERS UNCHANGED
if {[base_state] ne $start_state} { error "metal: the edit changed an instance" }

# WIRES
# Every edited net loses its wires, the tie nets that lost a pin too, and
# the held route draws them again.
set changes [open $results_dir/metal_changes.txt w]
set held [open $results_dir/held_nets.txt w]
foreach name [lsort [dict keys $edited]] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  puts $held $name
  puts $changes "rerouted\t$name\t[llength [$net getITerms]] pins"
}
puts $changes "spare\t[$gate getName]\t[[$gate getMaster] getName]"
if {$need_inverter} { puts $changes "spare\t[$inverter getName]\t[[$inverter getMaster] getName]" }
close $held
close $changes
puts "metal: [dict size $edited] nets to route: [lsort [dict keys $edited]]"

# The finish stage makes no threshold-voltage swap here.
close [open $results_dir/kit_fix_swaps.txt w]
write_db $results_dir/5_metal_edit.odb
write_def $results_dir/5_metal_edit.def
