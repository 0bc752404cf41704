source flow/common.tcl

# GLOBAL ROUTE OF THE TIE NETS
# The incremental route of the spare level (eco/kit_route.tcl after this
# stage) routes the nets that the global router marks. Every tie net's pins
# are taken off and put back between the start and the end of an incremental
# global route, which marks exactly the tie nets and gives them guides; every
# other net keeps its wiring and its guides. The database is written under
# the name that eco/kit_route.tcl reads.

set ::clock_tree_built 1
read_db $results_dir/5_spare_edit.odb
set_parasitics
set block [ord::get_db_block]

global_route -start_incremental
# The incremental global route routes the nets created or changed after its
# start. Taking a tie net's pins off and back onto the same net gave no
# guides (0 of 110 in the first trial), so each tie net is made anew under
# its own name: its pins move to a temporary net, the net is destroyed and
# created again, and the pins move back.
set tie_names {}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { lappend tie_names [$net getName] }
}
set tie_nets 0
set tie_pins 0
proc move_pins {from to} {
  foreach iterm [$from getITerms] {
    set inst [$iterm getInst]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $to
    $inst setDoNotTouch $touch
  }
}
foreach name $tie_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { error "spare: tie net $name already has wiring" }
  $net setDoNotTouch 0
  set temporary [odb::dbNet_create $block spare_groute_temporary]
  move_pins $net $temporary
  odb::dbNet_destroy $net
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  move_pins $temporary $net
  odb::dbNet_destroy $temporary
  incr tie_nets
  incr tie_pins [$net getITermCount]
}
if {$tie_nets == 0} { error "spare: no tie net found" }
global_route -end_incremental -congestion_report_file $reports_dir/spare_congestion.rpt
set guided 0
foreach name $tie_names {
  if {[llength [[$block findNet $name] getGuides]]} { incr guided }
}
puts "spare: $tie_nets tie nets with $tie_pins pins, $guided with guides"
if {$guided != $tie_nets} { error "spare: [expr {$tie_nets - $guided}] tie nets got no guides" }

# Every signal net except the tie nets has its wiring from the start.
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[$net getITermCount] + [$net getBTermCount] < 2} continue
  if {![string match spare_* [$net getName]]} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "spare: nets without wiring besides the tie nets: [lrange $unrouted 0 9]" }

write_db $results_dir/5_kit_eco.odb
