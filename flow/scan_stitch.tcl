# Scan chains by location, after global placement
# Each scan flop still has its scan data tied to its own output from the swap
# after the floorplan.

set ::scan_block [ord::get_db_block]
set ::scan_db [ord::get_db]
set chain_count 8

proc scan_is_buffer {master} {
  regexp {__((clk)?buf|bufbuf|dlygate4sd[1-3]|dlymetal6s[246]s|clkdlybuf4s(15|18|25|50))_\d+$} [$master getName]
}

proc scan_is_inverter {master} {
  regexp {__((clk)?inv(lp)?|bufinv)_\d+$} [$master getName]
}

proc scan_is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && [$master findMTerm CLK] ne "NULL"
        && [$master findMTerm GCLK] eq "NULL"}
}

proc scan_is_logic {inst} {
  set master [$inst getMaster]
  expr {![$master isSequential] && ![$master isBlock]}
}

proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none {}]
}

proc scan_input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc scan_center {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# Clock source in shift mode
# Buffers, inverters and clock gates are passed. The test clock mux is passed
# through its A1 input, because test_mode selects clk there.
proc scan_from_test_mode {net} {
  set inverted 0
  for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return [expr {[$object getName] eq "test_mode" && !$inverted}]
    }
    if {$kind ne "pin"} {
      return 0
    }
    set master [[$object getInst] getMaster]
    if {[scan_is_inverter $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![scan_is_buffer $master]} {
      return 0
    }
    set net [scan_input_net [$object getInst] A]
  }
  return 0
}

proc scan_clock_source {net} {
  set inverted 0
  while {$net ne "NULL"} {
    if {[info exists ::scan_clock_cache($net)]} {
      lassign $::scan_clock_cache($net) source parity
      return [list $source [expr {$parity ^ $inverted}]]
    }
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return [list port:[$object getName] $inverted]
    }
    if {$kind ne "pin"} {
      return [list none $inverted]
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[scan_is_buffer $master]} {
      set net [scan_input_net $inst A]
    } elseif {[scan_is_inverter $master]} {
      set inverted [expr {!$inverted}]
      set net [scan_input_net $inst A]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set net [scan_input_net $inst CLK]
    } elseif {[regexp {__mux2_\d+$} [$master getName]]
              && [scan_from_test_mode [scan_input_net $inst S]]} {
      set net [scan_input_net $inst A1]
    } else {
      return [list cell:[$inst getName] $inverted]
    }
  }
  return [list none $inverted]
}

proc scan_clock_of {flop} {
  set net [scan_input_net $flop CLK]
  set source [scan_clock_source $net]
  set ::scan_clock_cache($net) $source
  return $source
}

# Functional clock source, with the test clock mux as a source of its own
proc scan_domain_of {flop} {
  if {[info exists ::scan_domain_cache($flop)]} {
    return $::scan_domain_cache($flop)
  }
  set ::scan_domain_cache($flop) [scan_domain_source [scan_input_net $flop CLK]]
}

proc scan_domain_source {net} {
  while {$net ne "NULL"} {
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return port:[$object getName]
    }
    if {$kind ne "pin"} {
      return none
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
      set net [scan_input_net $inst A]
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      set net [scan_input_net $inst CLK]
    } else {
      return cell:[$inst getName]
    }
  }
  return none
}

# First stage of a synchronizer
# A flop counts as one when its data cone reaches a port or a flop of another
# clock, and its output reaches exactly one flop and nothing else. That takes
# in a few input registers as well, which only keeps them off the chain ends.
# The cone is followed through two gates, enough for a synchronous reset.
set ::scan_crossing_depth 2

proc scan_single_load {flop} {
  set found {}
  set nets [list [[$flop findITerm Q] getNet]]
  set seen 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[incr seen] > 64} {
      return NULL
    }
    foreach bterm [$net getBTerms] {
      if {![string match "scan_out\\\[*" [$bterm getName]]} {
        return NULL
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[scan_is_flop $inst]} {
        if {$pin in {SCD SCE}} {
          continue
        }
        if {$pin eq "CLK" || ($found ne {} && $found ne $inst)} {
          return NULL
        }
        set found $inst
      } elseif {[scan_is_logic $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        return NULL
      }
    }
  }
  if {$found eq {}} {
    return NULL
  }
  return $found
}

proc scan_crossing_input {flop} {
  set domain [scan_domain_of $flop]
  set nets {}
  foreach pin {D DE} {
    set net [scan_input_net $flop $pin]
    if {$net ne "NULL"} {
      lappend nets [list $net 0]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return 1
    }
    if {$kind ne "pin"} {
      continue
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {[scan_is_flop $inst]} {
      if {[scan_domain_of $inst] ne $domain} {
        return 1
      }
      continue
    }
    if {![scan_is_logic $inst]} {
      continue
    }
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      incr depth
    }
    if {$depth > $::scan_crossing_depth} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [list [$input getNet] $depth]
      }
    }
  }
  return 0
}

proc scan_synchronizer_first {flop} {
  set next [scan_single_load $flop]
  expr {$next ne "NULL" && [scan_domain_of $next] eq [scan_domain_of $flop]
        && [scan_crossing_input $flop]}
}

# Scan flops
set flops {}
foreach inst [$::scan_block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "Scan: only $flop_count scan flops"
}

set clock_errors {}
foreach flop $flops {
  lassign [scan_clock_of $flop] source inverted
  if {$source ne "port:clk" || $inverted} {
    lappend clock_errors "[$flop getName] ($source)"
  }
}
if {$clock_errors ne {}} {
  error "Scan: flops off clk in shift mode: [lrange $clock_errors 0 9]"
}

# Launch flop of a crossing
# A flop whose output reaches a flop of another clock through at most two
# gates launches a crossing, and the sign-off wants its output on the
# synchronizer alone. scan_out would follow it at a chain end, so it is kept
# off the ends as well.
proc scan_crossing_output {flop} {
  set domain [scan_domain_of $flop]
  set nets [list [list [[$flop findITerm Q] getNet] 0]]
  set seen 0
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {$net eq "NULL" || [incr seen] > 64} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_is_flop $inst]} {
        if {[[$iterm getMTerm] getName] ni {SCD SCE CLK} && [scan_domain_of $inst] ne $domain} {
          return 1
        }
        continue
      }
      if {![scan_is_logic $inst]} {
        continue
      }
      set next $depth
      if {![scan_is_buffer [$inst getMaster]] && ![scan_is_inverter [$inst getMaster]]} {
        incr next
      }
      if {$next > $::scan_crossing_depth} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $next]
        }
      }
    }
  }
  return 0
}

set last_excluded {}
set launch_flops [dict create]
foreach flop $flops {
  if {[scan_synchronizer_first $flop]} {
    lappend last_excluded $flop
  } elseif {[scan_crossing_output $flop]} {
    dict set launch_flops $flop 1
  }
}
puts "Scan: [llength $last_excluded] synchronizer first stages and [dict size $launch_flops] launch flops kept off the chain ends"

# Flops with a reset
# scan_out follows the last flop of its chain in functional operation too, so
# every chain ends on a flop that the reset sets, to keep scan_out known from
# reset on. A reset net is driven by the cell that takes both a reset port and
# the second stage of that port's synchronizer (the test bypass). Synthesis
# may split that mux into several gates, so the second stage is followed
# through one more gate, and the port may stand one gate further back.
proc scan_port_behind {net} {
  while {$net ne "NULL"} {
    lassign [scan_driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      return {}
    }
    set net [scan_input_net $inst A]
  }
  return {}
}

# A port reached from a net through buffers and inverters, or through one
# logic gate behind them, such as the AND of the port and test_mode that
# synthesis may make of the bypass mux
proc scan_port_near {net port} {
  if {[scan_port_behind $net] eq $port} {
    return 1
  }
  while {$net ne "NULL"} {
    lassign [scan_driver $net] kind object
    if {$kind ne "pin"} {
      return 0
    }
    set inst [$object getInst]
    if {![scan_is_logic $inst]} {
      return 0
    }
    set master [$inst getMaster]
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      break
    }
    set net [scan_input_net $inst A]
  }
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [scan_port_behind [$iterm getNet]] eq $port} {
      return 1
    }
  }
  return 0
}

proc scan_logic_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[scan_is_buffer $master] || [scan_is_inverter $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found $inst
      }
    }
  }
  return $found
}

set ::scan_reset_nets [dict create]
foreach flop $last_excluded {
  set port [scan_port_behind [scan_input_net $flop D]]
  if {$port eq {}} {
    continue
  }
  set second [scan_single_load $flop]
  set candidates [scan_logic_loads [[$second findITerm Q] getNet]]
  foreach inst $candidates {
    if {![scan_is_logic $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend candidates {*}[scan_logic_loads [$output getNet]]
      }
    }
  }
  foreach inst [lsort -unique $candidates] {
    if {![scan_is_logic $inst]} {
      continue
    }
    set bypass 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [scan_port_near [$iterm getNet] $port]} {
        set bypass 1
      }
    }
    if {!$bypass} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set ::scan_reset_nets [[$iterm getNet] getName] $port
      }
    }
  }
}
puts "Scan: [dict size $::scan_reset_nets] reset nets"

# Only the data cone counts: a reset that reaches the enable alone, as on the
# register port's held address and data, leaves the value unknown.
proc scan_has_reset {flop} {
  set nets {}
  foreach pin {D} {
    set net [scan_input_net $flop $pin]
    if {$net ne "NULL"} {
      lappend nets [list $net 0]
    }
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net depth
    if {[dict exists $::scan_reset_nets [$net getName]]} {
      return 1
    }
    lassign [scan_driver $net] kind object
    if {$kind ne "pin"} {
      continue
    }
    set inst [$object getInst]
    set master [$inst getMaster]
    if {![scan_is_logic $inst]} {
      continue
    }
    if {![scan_is_buffer $master] && ![scan_is_inverter $master]} {
      incr depth
    }
    if {$depth > $::scan_crossing_depth} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend nets [list [$input getNet] $depth]
      }
    }
  }
  return 0
}

array set with_reset {}
foreach flop $flops {
  if {[scan_has_reset $flop]} {
    set with_reset($flop) 1
  }
}
puts "Scan: [array size with_reset] flops with a reset"

# Order
# One serpentine runs through vertical strips, south to north and back, from
# the west edge to the east edge, and is cut into equal chains. Strips of
# 25 um gave the shortest chains on the first placement (74 mm in all, against
# 87 mm at 40 um and 105 mm at 60 um).
set core [$::scan_block getCoreArea]
set strip_width [expr {25 * [$::scan_block getDefUnits]}]
set keyed {}
foreach flop $flops {
  lassign [scan_center $flop] x y
  set strip [expr {($x - [$core xMin]) / $strip_width}]
  set along [expr {$strip % 2 ? -$y : $y}]
  lappend keyed [list $strip $along $flop]
}
set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

set cuts {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members {}
  foreach entry [lrange $order $start [expr {$end - 1}]] {
    lappend members [lindex $entry 2]
  }
  set start $end
  lappend cuts $members
}

# Every chain ends on a flop with a reset that is no synchronizer's first
# stage, so that its scan output is known after reset. A chain without one
# swaps its last flop for the nearest such flop of a chain that has more.
# The end flop is clocked from clk in functional operation too, because the
# scan outputs are timed against core_clk there: a register port flop at a
# chain end made scan_out a crossing from reg_clk.
set ::scan_end_flops [dict create]
foreach flop $flops {
  if {[info exists with_reset($flop)] && $flop ni $last_excluded && ![dict exists $launch_flops $flop]
      && [scan_domain_of $flop] eq "port:clk"} {
    dict set ::scan_end_flops $flop 1
  }
}
proc scan_can_end {flop} {
  return [dict exists $::scan_end_flops $flop]
}
proc scan_end_count {members} {
  set count 0
  foreach flop $members {
    incr count [scan_can_end $flop]
  }
  return $count
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $cuts $chain]
  if {[scan_end_count $members] > 0} {
    continue
  }
  lassign [scan_center [lindex $members end]] x y
  set best {}
  for {set other 0} {$other < $chain_count} {incr other} {
    if {$other == $chain} {
      continue
    }
    set others [lindex $cuts $other]
    if {[scan_end_count $others] < 2} {
      continue
    }
    foreach flop $others {
      if {![scan_can_end $flop]} {
        continue
      }
      lassign [scan_center $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $other $flop]
      }
    }
  }
  if {$best eq {}} {
    error "Scan: chain $chain holds no flop with a reset to end it"
  }
  lassign $best - other flop
  set others [lindex $cuts $other]
  set index [lsearch -exact $others $flop]
  lset cuts $other [lreplace $others $index $index [lindex $members end]]
  lset cuts $chain [lreplace $members end end $flop]
  puts "Scan: chain $chain takes [$flop getName] from chain $other to end on"
}

set chains {}
foreach members $cuts {
  set last [expr {[llength $members] - 1}]
  while {![scan_can_end [lindex $members $last]]} {
    incr last -1
  }
  set tail [lindex $members $last]
  set members [lreplace $members $last $last]
  lappend members $tail
  lappend chains $members
}

# Stitch
proc scan_through_buffers {net} {
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![scan_is_buffer [$inst getMaster]]} {
      return $net
    }
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL"} {
      return $net
    }
    set net [$output getNet]
  }
}

proc scan_connect {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_remove_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

set wire_length 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]

  set port [$::scan_block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "scan_in\[$chain\]"]
    $port connect $net
  }
  set net [scan_through_buffers $net]
  set previous {}
  foreach flop $members {
    scan_connect [$flop findITerm SCD] $net
    set net [[$flop findITerm Q] getNet]
    if {$previous ne {}} {
      lassign [scan_center $previous] x0 y0
      lassign [scan_center $flop] x1 y1
      set wire_length [expr {$wire_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set previous $flop
  }

  # scan_out leaves its tie cell for the last flop
  set port [$::scan_block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  lassign [scan_driver $port_net] kind driver
  if {$kind eq "pin" && [scan_is_buffer [[$driver getInst] getMaster]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    scan_connect $buffer_input $net
  } else {
    set old_net $port_net
    $port disconnect
    $port connect $net
  }
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set drivers {}
    set others 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr others
      }
    }
    if {$others == 0} {
      odb::dbNet_destroy $old_net
      foreach inst $drivers {
        scan_remove_if_unused $inst
      }
    }
  }

  puts [format "Scan: chain %d has %d flops, from %s to %s" $chain [llength $members] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
puts [format "Scan: %d flops in %d chains, %.0f um between neighbours" \
  $flop_count $chain_count [expr {double($wire_length) / [$::scan_block getDefUnits]}]]

# Scan enable tree
# The buffers and inverter pairs on scan_en are taken out, and every enable
# pin is driven again through a tree built by location, with at most this
# many loads on each buffer.
set fanout 16
set root [[$::scan_block findBTerm scan_en] getNet]
set sinks {}
set buffers {}
set nets [list [list $root 0]]
while {[llength $nets] > 0} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[scan_is_buffer $master]} {
      lappend buffers $inst
      lappend nets [list [[$inst findITerm X] getNet] $inverted]
    } elseif {[scan_is_inverter $master]} {
      lappend buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    } elseif {$inverted} {
      error "Scan: [$inst getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}

array set enable_sinks {}
foreach iterm $sinks {
  set enable_sinks($iterm) 1
}
set unreached 0
foreach flop $flops {
  if {![info exists enable_sinks([$flop findITerm SCE])]} {
    incr unreached
  }
}
if {$unreached > 0} {
  error "Scan: scan_en reaches no enable on $unreached scan flops"
}

foreach inst $buffers {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  set net [$output getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
}

proc scan_split {items} {
  set count [llength $items]
  set parts [expr {($count + $::scan_fanout - 1) / $::scan_fanout}]
  if {$parts <= 1} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $index $items]
  set cut [expr {$count * ($parts / 2) / $parts}]
  concat [scan_split [lrange $sorted 0 [expr {$cut - 1}]]] [scan_split [lrange $sorted $cut end]]
}

set ::scan_fanout $fanout
set leaf_master [$::scan_db findMaster sky130_fd_sc_hd__buf_4]
set trunk_master [$::scan_db findMaster sky130_fd_sc_hd__buf_8]
set items {}
foreach iterm $sinks {
  lassign [scan_center [$iterm getInst]] x y
  lappend items [list $x $y $iterm]
}
set level 0
set buffer_count 0
while {[llength $items] > $fanout} {
  set master [expr {$level == 0 ? $leaf_master : $trunk_master}]
  set next_items {}
  set group 0
  foreach cluster [scan_split $items] {
    set x 0
    set y 0
    foreach item $cluster {
      set x [expr {$x + [lindex $item 0]}]
      set y [expr {$y + [lindex $item 1]}]
    }
    set x [expr {$x / [llength $cluster]}]
    set y [expr {$y / [llength $cluster]}]
    set name "scan_enable_${level}_$group"
    set net [odb::dbNet_create $::scan_block $name]
    set buffer [odb::dbInst_create $::scan_block $master "${name}_buffer"]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $cluster {
      [lindex $item 2] connect $net
    }
    lappend next_items [list $x $y [$buffer findITerm A]]
    incr group
    incr buffer_count
  }
  set items $next_items
  incr level
}
foreach item $items {
  [lindex $item 2] connect $root
}
puts "Scan: scan_en reaches [llength $sinks] pins through $buffer_count buffers in $level levels"

# The new buffers join the supply nets like every other cell
global_connect
