set block [ord::get_db_block]
set chain_limit 600

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

# CLOCK DOMAINS
# A flop belongs to the clock port that reaches its CLK pin through clock
# gates, buffers and inverters.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "scan stitch: clock net [$net getName] is driven by $master"
    }
    set net [[lindex $inputs 0] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  dict lappend flops $clock [list $inst $x $y]
}

# CHAINS PER DOMAIN
# Each domain gets enough chains to stay within the limit, and the rest go to
# whichever domain has the longest chains.
set domains [lsort [dict keys $flops]]
set chains_of {}
set spare $chain_count
foreach clock $domains {
  set count [llength [dict get $flops $clock]]
  dict set chains_of $clock [expr {($count + $chain_limit - 1) / $chain_limit}]
  incr spare -[dict get $chains_of $clock]
}
if {$spare < 0} {
  error "scan stitch: [expr {$chain_count - $spare}] chains needed, $chain_count ports"
}
while {$spare > 0} {
  set longest ""
  set longest_length 0
  foreach clock $domains {
    set length [expr {double([llength [dict get $flops $clock]]) / [dict get $chains_of $clock]}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
  incr spare -1
}

# ORDER BY LOCATION
# A domain is cut into vertical bands of equal count, one a chain. Each chain
# runs down the west half of its band and back up the east half, so it starts
# and ends at the north edge where the scan pins are.
set chains {}
set chain_clocks {}
foreach clock $domains {
  set members [lsort -integer -index 1 [dict get $flops $clock]]
  set bands [dict get $chains_of $clock]
  set count [llength $members]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members_in_band [lrange $members $first $last]
    set half [expr {[llength $members_in_band] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $members_in_band 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 2 [lrange $members_in_band $half end]]
    set order {}
    foreach member [concat $down $up] {
      lappend order [lindex $member 0]
    }
    lappend chains $order
    lappend chain_clocks $clock
  }
}

# SYNCHRONISER STAGES
# A chain must never end on a synchroniser's first stage. Each first stage of
# rmsc_sync, and the first plain flop behind each reset synchroniser, is
# followed in its chain by the flop that it feeds, so its output reaches
# nothing but that flop.
proc first_stage {flop} {
  set name [$flop getName]
  return [expr {[string match *first_stage* $name] || [string match *retime_n* $name]}]
}

proc next_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan stitch: synchroniser stage [$flop getName] drives [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    if {[string match SDFH* [[$cell getMaster] getName]]} {
      return $cell
    }
    set net [[$cell getFirstOutput] getNet]
  }
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  foreach flop [lindex $chains $chain] {
    if {![first_stage $flop]} {
      continue
    }
    set follower [next_flop $flop]
    for {set other 0} {$other < [llength $chains]} {incr other} {
      set place [lsearch -exact [lindex $chains $other] $follower]
      if {$place >= 0} {
        lset chains $other [lreplace [lindex $chains $other] $place $place]
      }
    }
    set order [lindex $chains $chain]
    set place [lsearch -exact $order $flop]
    lset chains $chain [linsert $order [expr {$place + 1}] $follower]
  }
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  if {[llength $order] > $chain_limit} {
    error "scan stitch: chain $chain has [llength $order] flops"
  }
  if {[first_stage [lindex $order end]]} {
    error "scan stitch: chain $chain ends on synchroniser stage [[lindex $order end] getName]"
  }
}

# STITCH
# The RTL ties every scan output low. That tie and its buffers are removed
# once the port is driven by the last flop of its chain.
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} {
      return
    }
    set cell [$driver getInst]
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
  }
}

set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set listing [open $chain_file w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_input [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_input connect $net
  }

  set position 0
  foreach flop [lindex $chains $chain] {
    set scan_pin [$flop findITerm SI]
    $scan_pin disconnect
    $scan_pin connect $net
    set net [[$flop findITerm QN] getNet]
    puts $listing "$chain\t[lindex $chain_clocks $chain]\t$position\t[string map {\\ {}} [$flop getName]]"
    incr position
  }

  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_output getNet]
  $scan_output disconnect
  $scan_output connect $net
  remove_unloaded $tie_net
  puts "scan stitch: chain $chain on [lindex $chain_clocks $chain], $position flops"
}
close $listing
