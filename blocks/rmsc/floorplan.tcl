set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]

proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [expr {[$master getWidth] / $::dbu}] [expr {[$master getHeight] / $::dbu}]]
}

# place_macro rounds the origin up to put the pins on their tracks, which can
# push a macro flush with the top or right edge out of the core. It is then
# placed again, lower or further west by the overshoot and one M4 pitch.
proc place_at {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set over_x [expr {max(0, [$box xMax] - [$core xMax]) / $::dbu}]
  set over_y [expr {max(0, [$box yMax] - [$core yMax]) / $::dbu}]
  if {$over_x > 0 || $over_y > 0} {
    set x [expr {$over_x > 0 ? $x - $over_x - 0.048 : $x}]
    set y [expr {$over_y > 0 ? $y - $over_y - 0.048 : $y}]
    [[ord::get_db_block] findInst $name] setPlacementStatus NONE
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
  }
}

# LINE BUFFER ROW
# Four facing pairs flush with the north edge. The west macro of each pair is
# mirrored, so both macros' pins face the channel between them, and the pairs
# abut back to back.
set line_buffers [find_macros fakeram_256x128 *u_line_buffer* 8]
lassign [macro_size [lindex $line_buffers 0]] buffer_width buffer_height
set buffer_bottom [expr {$core_top - $buffer_height}]
set x $core_left
foreach {west east} $line_buffers {
  place_at $west $x $buffer_bottom MY
  set x [expr {$x + $buffer_width + $line_buffer_channel}]
  place_at $east $x $buffer_bottom R0
  set x [expr {$x + $buffer_width}]
}
set buffer_row_right $x
set buffer_row_middle [expr {($core_left + $buffer_row_right) / 2.0}]

# PHASE-DETECT MAP
# On the south edge under the middle of the row, pins east toward the window.
set map_ram [find_macros fakeram7_128x64 * 1]
lassign [macro_size $map_ram] map_width map_height
set map_left [expr {$buffer_row_middle - $map_width}]
place_at $map_ram $map_left $core_bottom MY

# WEIGHT MEMORY
# Both halves flush with the east edge, pins west toward the CNN array.
set weight_north [find_macros fakeram7_64x256 *u_low 1]
set weight_south [find_macros fakeram7_64x256 *u_high 1]
lassign [macro_size $weight_north] weight_width weight_height
set weight_left [expr {$core_right - $weight_width}]
place_at $weight_north $weight_left [expr {$core_top - $weight_height}] R0
place_at $weight_south $weight_left $core_bottom R0

# PINS
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_name $port] }
  }
  return $names
}

proc pin_range {edge from to} {
  return [format "%s:%.3f-%.3f" $edge $from $to]
}

set pin_gap 2.0
set_io_pin_constraint -pin_names [port_names {pix_clk pix_rst_n pix_in_*}] \
  -region [pin_range left $core_bottom [expr {$buffer_bottom - $pin_gap}]]
set_io_pin_constraint -pin_names [port_names {pix_out_*}] \
  -region [pin_range right [expr {$core_bottom + $weight_height + $pin_gap}] [expr {$core_top - $weight_height - $pin_gap}]]
set_io_pin_constraint -pin_names [port_names {ring_*}] \
  -region [pin_range bottom [expr {$map_left + $map_width + $pin_gap}] [expr {$weight_left - $pin_gap}]]
set_io_pin_constraint -pin_names [port_names {scan_en test_mode scan_in* scan_out*}] \
  -region [pin_range top [expr {$buffer_row_right + $pin_gap}] [expr {$weight_left - $pin_gap}]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays here break the deck's cut spacing, V6 at 34 nm and the
# M8 to M9 stack in the streamed layout.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each macro gets M5 straps across its M4 rails.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} 
