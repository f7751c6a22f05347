# Queries and joins of a metal-only change on the routed base
# The caller names its stage in stage_name, opens its connection report as
# log and keeps the spares that it takes in used; take_spare takes those in
# avoid last.

proc note {text} {
  global log stage_name
  puts $log $text
  puts "$stage_name: $text"
}

proc fail {text} {
  global stage_name
  error "$stage_name: $text"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  fail "[$inst getName] drives no net"
}

proc input_nets {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result [$iterm getNet]
    }
  }
  return $result
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc cell_of {inst} {
  return [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(clk)?buf_} [cell_of $inst]]
}

proc is_inverter {inst} {
  return [regexp {^((clk)?inv|bufinv)_} [cell_of $inst]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {point} {
  return [format "(%.1f %.1f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]]
}

proc describe {net} {
  set drive [driver $net]
  if {$drive eq "NULL"} {
    return "[$net getName] ([llength [loads $net]] loads)"
  }
  set inst [$drive getInst]
  return "[$net getName], driven by [$inst getName] ([cell_of $inst]) at [um [center $inst]], [llength [loads $net]] loads"
}

# The nets behind a net through buffers and inverters, each with the number
# of inverters passed
proc through_repeaters {net} {
  set result [list [list $net 0]]
  set inverted 0
  for {set step 0} {$step < 12} {incr step} {
    set drive [driver $net]
    if {$drive eq "NULL"} {
      break
    }
    set inst [$drive getInst]
    if {[is_inverter $inst]} {
      incr inverted
    } elseif {![is_buffer $inst]} {
      break
    }
    set net [lindex [input_nets $inst] 0]
    lappend result [list $net $inverted]
  }
  return $result
}

# Spare groups
# Names are spare_<column>_<row>_<cell>_<n>; the group's place is its tie.
proc load_spare_groups {} {
  global groups
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_(\d+)_(.+)_(\d+)$} [$inst getName] -> column row cell index]} {
      dict lappend groups ${column}_$row [list $cell $inst]
    }
  }
  if {[dict size $groups] != 36} {
    fail "found [dict size $groups] spare groups, expected 36"
  }
}

proc group_place {group} {
  global groups
  foreach entry [dict get $groups $group] {
    if {[lindex $entry 0] eq "conb_1"} {
      return [center [lindex $entry 1]]
    }
  }
  fail "spare group $group has no tie"
}

proc group_tie {group kind} {
  global groups
  foreach entry [dict get $groups $group] {
    if {[lindex $entry 0] eq "conb_1"} {
      return [pin_net [lindex $entry 1] [dict get {low LO high HI} $kind]]
    }
  }
}

# A band group is in rows 1 and 2; rows 0 and 3 are the channel groups.
proc nearest_group {point {exclude {}}} {
  global groups
  set best ""
  set best_distance 1e18
  foreach group [dict keys $groups] {
    if {![regexp {_[12]$} $group] || $group in $exclude} {
      continue
    }
    set d [distance $point [group_place $group]]
    if {$d < $best_distance} {
      set best $group
      set best_distance $d
    }
  }
  return $best
}

# Spares in the list avoid are taken last, so that a free twin in the group
# stands in for them.
proc take_spare {group cell} {
  global groups used avoid
  set free {}
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    if {$kind eq $cell && [lsearch -exact $used $inst] < 0} {
      lappend free $inst
    }
  }
  foreach inst $free {
    if {[$inst getName] ni $avoid} {
      lappend used $inst
      return $inst
    }
  }
  if {$free ne {}} {
    set inst [lindex $free 0]
    note "  [$inst getName] is shut in, but the group has no other free $cell"
    lappend used $inst
    return $inst
  }
  fail "spare group $group has no free $cell"
}

proc fanin {net depth} {
  set result [list $net]
  set drive [driver $net]
  if {$depth == 0 || $drive eq "NULL"} {
    return $result
  }
  set inst [$drive getInst]
  if {[string match *df* [cell_of $inst]]} {
    return $result
  }
  foreach input [input_nets $inst] {
    lappend result {*}[fanin $input [expr {$depth - 1}]]
  }
  return $result
}

# Pins of a net, for the comparison before and after the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "cannot create net $name"
  }
  return $net
}

# Spare gates and their ties are marked against repair, which also bars
# this edit, so the marks are lifted on what is joined.
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  set was [expr {$old eq "NULL" ? "open" : [$old getName]}]
  note "  [$inst getName]/$pin: $was -> [$net getName]"
}

# Pins of every signal net, taken before the change
proc pins_of_nets {} {
  set result {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set result [$net getName] [net_pins $net]
    }
  }
  return $result
}

# The nets whose pins differ from before, new nets included, stripped of
# their start wires for the route
proc changed_nets {pins_before} {
  set rerouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
  return $rerouted
}

# Files for the held route: the nets to route, the used spares' boxes and
# the joined pins of the given cells, which the route must reach past held
# wires
proc write_route_inputs {stem rerouted used joined} {
  set handle [open $::env(RESULTS_DIR)/6_0_${stem}_nets.txt w]
  puts $handle [join $rerouted "\n"]
  close $handle
  set handle [open $::env(RESULTS_DIR)/6_0_${stem}_spares.txt w]
  foreach inst $used {
    set box [$inst getBBox]
    puts $handle "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $handle
  set handle [open $::env(RESULTS_DIR)/6_0_${stem}_pins.txt w]
  foreach inst $joined {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $rerouted && [$net getSigType] ni {POWER GROUND}} {
        set box [$iterm getBBox]
        puts $handle "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]/[[$iterm getMTerm] getName]\
          [[$inst getMaster] getName] [$inst getOrient]"
      }
    }
  }
  close $handle
}
