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

# Nets named in the router's violation report, and the signal nets of the
# instances named there, with the escaped names that the report prints.
proc marker_nets {report} {
  set nets {}
  if {![file readable $report]} { error "eco: no violation report $report" }
  set file [open $report]
  set text [read $file]
  close $file
  foreach {-> kind name} [regexp -all -inline {(net|inst|iterm):(\S+)} $text] {
    if {$kind eq "net"} {
      set net [$::block findNet $name]
      if {$net eq "NULL"} { set net [$::block findNet [string map {\\[ [ \\] ]} $name]] }
      if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
      continue
    }
    set name [lindex [split $name /] 0]
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [string map {\\[ [ \\] ]} $name]] }
    if {$inst eq "NULL"} continue
    # Clock nets keep their wires unless a marker names them.
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { lappend nets [$net getName] }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {nets} {
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# One route, run again after DRT-1231 with the named nets' wires removed.
proc route_nets {} {
  set attempts 3
  for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
    # The error carries only its code, so the pins are read from the
    # router's own output, which is kept as it is printed.
    if {![catch {tee -variable ::route_output [list detailed_route -output_drc $::reports_dir/kit_route_drc.rpt \
        -droute_end_iter 64 -verbose 1]} message]} return
    if {![string match *DRT-1231* $message] || $attempt == $attempts} { error $message }
    set nets [access_nets $::route_output]
    if {![llength $nets]} { error "eco: DRT-1231 names no net: $message" }
    destroy_wires $nets
    puts "eco: DRT-1231, wires of [llength $nets] more nets removed: $nets"
  }
}

# Violations that the router's own passes leave (252 on M1 to M3 on the
# clean_c5 database, unchanged over 62 passes) get a second round: the nets
# that the report names, and the nets of the instances it names, lose their
# wires and are routed again from their guides.
set rounds 2
for {set round 1} {$round <= $rounds} {incr round} {
  route_nets
  set violations [detailed_route_num_drvs]
  if {[file exists $reports_dir/kit_route_drc.rpt]} {
    file copy -force $reports_dir/kit_route_drc.rpt $reports_dir/kit_route_drc_round$round.rpt
  }
  puts "eco: round $round, $violations routing violations"
  if {$violations == 0 || $round == $rounds} break
  set nets [marker_nets $reports_dir/kit_route_drc.rpt]
  if {![llength $nets]} { error "eco: the violation report names no net" }
  destroy_wires $nets
  puts "eco: wires of [llength $nets] nets removed for round [expr {$round + 1}]"
}
if {$violations > 0} {
  # Kept for the analysis of the markers; the stage fails.
  write_db $results_dir/5_kit_route_unclean.odb
  error "eco: $violations routing violations left after $rounds rounds"
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results_dir/5_kit_route.odb
