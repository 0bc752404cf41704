source flow/common.tcl

set ::clock_tree_built 1
read_db $results_dir/5_kit_eco.odb
set_parasitics
set block [ord::get_db_block]

# DETAILED ROUTE
# The router keeps every wire that is left and routes the nets that lost
# theirs, on the guides from the incremental global route. It can stop with
# DRT-1231 on a pin with no access point, on nets that the ECO did not touch.
# Those nets then lose their wires too, and the route runs again.
proc access_nets {message} {
  set nets {}
  foreach {-> name} [regexp -all -inline {on net (\S+?)\.?(?:\s|$)} $message] {
    lappend nets $name
  }
  foreach {-> inst pin} [regexp -all -inline {(?:for|Pin) (\S+)/([^/\s]+) (?:\(|does not have access point)} $message] {
    # The database keeps the escaped bus brackets of the netlist's names, as
    # the router prints them; the plain form is tried second.
    set found [$::block findInst $inst]
    if {$found eq "NULL"} { set found [$::block findInst [string map {\\[ [ \\] ]} $inst]] }
    if {$found eq "NULL"} continue
    set inst $found
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend nets [[$iterm getNet] getName] }
  }
  return [lsort -unique $nets]
}

# The global router's incremental mode removed the wires of every net that
# the ECO marked, threshold-voltage swaps included, so these are the nets
# that the detailed router routes.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
puts "eco: $unrouted nets to route"

set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  # The error carries only its code, so the pins are read from the router's
  # own output, which is kept as it is printed.
  if {![catch {tee -variable route_output {detailed_route -output_drc $reports_dir/kit_route_drc.rpt -droute_end_iter 64 -verbose 1}} message]} break
  if {![string match *DRT-1231* $message] || $attempt == $attempts} { error $message }
  set nets [access_nets $route_output]
  if {![llength $nets]} { error "eco: DRT-1231 names no net: $message" }
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: DRT-1231, wires of [llength $nets] more nets removed: $nets"
}
set violations [detailed_route_num_drvs]
puts "eco: $violations routing violations"

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results_dir/5_kit_route.odb
