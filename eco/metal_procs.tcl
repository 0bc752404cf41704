# Every instance with its master, place and orientation, the fill included.
proc base_state {} {
  set state {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    lappend state [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
  return [lsort -index 0 $state]
}

# A register's output net, and whether that is its inverted output. The
# pattern is matched against the name without its escapes.
proc register_output {pattern} {
  set matches {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} { lappend matches $inst }
  }
  if {[llength $matches] != 1} { error "metal: [llength $matches] registers match $pattern" }
  set inst [lindex $matches 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [$iterm getNet] [expr {[[$iterm getMTerm] getName] eq "QN"}]]
    }
  }
  error "metal: [$inst getName] drives no net"
}

# The gates that a net reaches through repeaters, each with the polarity in
# which it sees the net.
proc is_repeater {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} { return 0 }
  return [regexp {^(BUF|INV|HB)} [$master getName]]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}
proc loads_of {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_of $next [expr {$inverted ^ [string match INV* [[$inst getMaster] getName]]}]]
      }
    } else {
      lappend loads [list $iterm $net $inverted]
    }
  }
  return $loads
}

# Registers and clock gates that a load reaches through logic alone.
proc cone_ends {iterm} {
  set ends [dict create]
  set pending [list [$iterm getInst]]
  set seen [dict create]
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      dict set ends [$inst getName] 1
      continue
    }
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[dict exists $seen [$next getName]]} continue
      dict set seen [$next getName] 1
      lappend pending $next
    }
  }
  return [dict keys $ends]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A spare is free while every input sits on a spare tie net and no output
# is connected.
proc tie_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_lo [$net getName]]} { return "" }
    lappend nets $net
  }
  return $nets
}
proc is_free {inst} {
  if {[tie_nets $inst] eq ""} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
  }
  return 1
}

# Nets whose wires the held route draws again
proc mark {net} { dict set ::edited [$net getName] 1 }
proc take_spare {inst} {
  foreach net [tie_nets $inst] { mark $net }
  $inst setDoNotTouch 0
}
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  mark $net
}
