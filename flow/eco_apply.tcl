source [file dirname [info script]]/common.tcl

# APPLYING THE ECO
# The swaps that flow/eco.tcl found on the extracted database are made on a
# fresh copy of the routed database, whose wires and router patches are
# untouched. A swap marks its nets for the global router, whose incremental
# mode is opened for that and never closed (closing it removes the marked
# nets' wires).
set ::clock_tree_built 1
load_stage 5_route.odb
set block [ord::get_db_block]
global_route -start_incremental

set list [open $results_dir/5_eco_swaps.txt]
set count 0
foreach line [split [read $list] "\n"] {
  if {$line eq ""} continue
  lassign [split $line "\t"] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $name and $master_name differ in outline"
  }
  if {![$inst swapMaster $master]} {
    error "eco: swapping $name to $master_name failed"
  }
  incr count
}
close $list
puts "eco: $count swaps applied to the routed database"
write_stage 5_eco
