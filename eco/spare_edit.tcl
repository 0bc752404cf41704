source flow/common.tcl

set ::clock_tree_built 1
set kit_dir $::env(KIT_UPDATE_DIR)
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]

# START STATE
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
    [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets [llength [$block getNets]]

# GRID
# Points every 20 um, offset by half a pitch from the core's corner. A point
# takes a cluster where standard cells already lie around it: the logic's
# own rows, which excludes the macros, their halos and the empty south-west.
set spare_pitch 20.0
set spare_window 5.0
set spare_min_cells 20
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set logic_cells {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [$inst getBBox]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  lappend logic_cells [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc in_macro {x y} {
  set margin [expr {2.0 * $::dbu}]
  foreach box $::macro_boxes {
    if {$x * $::dbu > [$box xMin] - $margin && $x * $::dbu < [$box xMax] + $margin &&
        $y * $::dbu > [$box yMin] - $margin && $y * $::dbu < [$box yMax] + $margin} {
      return 1
    }
  }
  return 0
}

# A point that falls on a macro moves to the middle of the nearest channel
# beside it at that height, if that lies within half a pitch, so that the
# channels between the line-buffer macro pairs get their own column.
proc channel_centre {x y} {
  set spans {}
  foreach box $::macro_boxes {
    if {$y * $::dbu > [$box yMin] && $y * $::dbu < [$box yMax]} {
      lappend spans [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box xMax] / double($::dbu)}]]
    }
  }
  set edge $::core_x0
  set best ""
  foreach span [lsort -real -index 0 $spans] {
    lassign $span left right
    if {$left - $edge > 6.0} {
      set centre [expr {($edge + $left) / 2}]
      if {abs($centre - $x) <= $::spare_pitch / 2 && ($best eq "" || abs($centre - $x) < abs($best - $x))} {
        set best $centre
      }
    }
    set edge [expr {max($edge, $right)}]
  }
  return $best
}

set points {}
for {set gy [expr {$core_y0 + $spare_pitch / 2}]} {$gy < $core_y1} {set gy [expr {$gy + $spare_pitch}]} {
  for {set column [expr {$core_x0 + $spare_pitch / 2}]} {$column < $core_x1} {set column [expr {$column + $spare_pitch}]} {
    set gx $column
    if {[in_macro $gx $gy]} {
      set gx [channel_centre $gx $gy]
      if {$gx eq "" || [in_macro $gx $gy]} continue
    }
    set count 0
    foreach cell $logic_cells {
      lassign $cell x y
      if {abs($x - $gx) < $spare_window && abs($y - $gy) < $spare_window} { incr count }
    }
    if {$count >= $spare_min_cells} { lappend points [list $gx $gy $count] }
  }
}
puts "spare: [llength $points] grid points hold logic"
if {[llength $points] < 40 || [llength $points] > 80} {
  error "spare: [llength $points] clusters, against about 60 planned"
}

# CLUSTER CONTENTS
# Every input of a spare, the flop's clock, scan enable and scan input too,
# is tied low. The first tie cell takes the gates, the second the buffer,
# the inverters and the flop, about fifteen inputs each.
set spare_kinds {
  inv0 INVx2 1 inv1 INVx2 1
  nand0 NAND2xp5 0 nand1 NAND2xp5 0
  nor0 NOR2xp33 0 nor1 NOR2xp33 0
  and0 AND2x2 0 or0 OR2x2 0 xor0 XOR2xp5 0
  aoi0 AOI22xp5 0 oai0 OAI22xp5 0
  buf0 BUFx4f 1 flop0 SDFHx1 1
}
set tie_master TIELOx1
proc lvt_master {base} {
  set name ${base}_ASAP7_75t_L
  set master [$::db findMaster $name]
  if {$master eq "NULL"} { error "spare: no master $name" }
  if {$name in $::banned} { error "spare: $name is banned by the kit update" }
  return $master
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins $iterm }
  }
  return $pins
}

# PLACEMENT OF THE CLUSTERS
# A spare placed in a former fill site under other nets' M1 and M2 wires has
# pins that the held route cannot reach. So each cell of a cluster goes,
# within 2 um of its point, where it covers no cell and the fewest such
# wires (eco/wire_density.py), and the legaliser then moves it into the
# nearest free sites with every start cell locked.
exec openroad -python -exit eco/wire_density.py $::env(START_DB) $results_dir/wire_density.txt
set density [dict create]
set file [open $results_dir/wire_density.txt]
gets $file header
regexp {bin ([0-9.]+) by ([0-9.]+) um} $header -> bin_width bin_height
while {[gets $file line] >= 0} {
  lassign $line column row wires cells
  dict set density $column,$row [expr {$wires + 1000 * $cells}]
}
close $file

proc run_cost {x_um y_um width_um} {
  set cost 0
  set row [expr {int(round($y_um / $::bin_height))}]
  for {set column [expr {int(floor($x_um / $::bin_width))}]} {$column <= int(floor(($x_um + $width_um) / $::bin_width))} {incr column} {
    if {[dict exists $::density $column,$row]} { incr cost [dict get $::density $column,$row] }
  }
  return $cost
}

# A chosen place is taken, so that the next cell of the cluster goes beside it.
proc occupy {x_um y_um width_um} {
  set row [expr {int(round($y_um / $::bin_height))}]
  for {set column [expr {int(floor($x_um / $::bin_width))}]} {$column <= int(floor(($x_um + $width_um) / $::bin_width))} {incr column} {
    dict incr ::density $column,$row 1000
  }
}

set spare_reach 2.0
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc best_place {gx gy width_um} {
  set best ""
  set steps [expr {int($::spare_reach / 0.5)}]
  set row_steps [expr {int($::spare_reach / $::row_height)}]
  set base_row [expr {round(($gy - $::core_y0) / $::row_height)}]
  for {set dy -$row_steps} {$dy <= $row_steps} {incr dy} {
    set y [expr {$::core_y0 + ($base_row + $dy) * $::row_height}]
    for {set dx -$steps} {$dx <= $steps} {incr dx} {
      set x [expr {$gx - $width_um / 2 + 0.5 * $dx}]
      set cost [run_cost $x $y $width_um]
      set distance [expr {abs(0.5 * $dx) + abs($y - $gy)}]
      if {$best eq "" || $cost < [lindex $best 0] || ($cost == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $cost $distance $x $y]
      }
    }
  }
  return $best
}
set clusters {}
set index 0
foreach point $points {
  lassign $point gx gy
  set cluster [format c%02d $index]
  incr index
  set members {}
  foreach tie {tie0 tie1} {
    set inst [odb::dbInst_create $block [lvt_master $tie_master] spare_${cluster}_$tie]
    set net [odb::dbNet_create $block spare_${cluster}_${tie}_lo]
    [$inst findITerm L] connect $net
    lappend members $inst
    set tie_net($tie) $net
  }
  foreach {kind base group} $spare_kinds {
    set inst [odb::dbInst_create $block [lvt_master $base] spare_${cluster}_$kind]
    foreach iterm [input_pins $inst] {
      $iterm connect $tie_net(tie$group)
    }
    lappend members $inst
  }
  set costs {}
  foreach inst $members {
    set width_um [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    lassign [best_place $gx $gy $width_um] cost distance x_um y_um
    lappend costs $cost
    occupy $x_um $y_um $width_um
    $inst setLocation [expr {int($x_um * $dbu)}] [expr {int($y_um * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts "spare: cluster $cluster, wire and cell cost of its cells [lsort -integer $costs]"
  lappend clusters [list $cluster $gx $gy $members]
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 4] in {PLACED LOCKED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    $inst setPlacementStatus [lindex [dict get $start $name] 4]
  }
}
check_placement -verbose

# SUPPLIES
# The spares' supply pins join VDD and VSS by the database's own global
# connection rules, which pass over do-not-touch cells, so this comes first.
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $open_supplies]} {
  error "spare: [llength $open_supplies] supply pins on no net, first [lrange $open_supplies 0 4]"
}

# Spares keep their places and masters through the later stages.
set spare_radius 5.0
set map [open $results_dir/spare_map.tsv w]
puts $map "# cluster\tgrid_x_um\tgrid_y_um\tinstance\tmaster\tx_um\ty_um\torientation"
set farthest 0.0
foreach cluster $clusters {
  lassign $cluster name gx gy members
  foreach inst $members {
    lassign [$inst getLocation] x y
    set x_um [expr {$x / double($dbu)}]
    set y_um [expr {$y / double($dbu)}]
    set distance [expr {max(abs($x_um - $gx), abs($y_um - $gy))}]
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $spare_radius} {
      error "spare: [$inst getName] legalised $distance um from its grid point"
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    puts $map [format "%s\t%.3f\t%.3f\t%s\t%s\t%.3f\t%.3f\t%s" $name $gx $gy [$inst getName] \
      [[$inst getMaster] getName] $x_um $y_um [$inst getOrient]]
  }
}
close $map

# START CELLS UNCHANGED
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  lassign [dict get $start $name] master x y orient status
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $master || [$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orient} {
    error "spare: start cell $name changed"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $start]}]
set tie_nets [expr {[llength [$block getNets]] - $start_nets}]
puts [format "spare: %d clusters, %d cells added, %d tie nets, farthest %.2f um from its point" \
  [llength $clusters] $added $tie_nets $farthest]

# The nets that the held route draws.
set held [open $results_dir/held_nets.txt w]
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { puts $held [$net getName] }
}
close $held

write_db $results_dir/5_spare_edit.odb
write_def $results_dir/5_spare_edit.def
