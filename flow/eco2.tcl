# Release 2.2: STATUS.STALLED in metal on release 2.1's routed layout
# Connects spare cells of release 2.1 to the stall condition at the output
# queue, a pipeline register in the nearest spare group, repeaters along the
# band, and the flag with its clear and read join in the spare group by the
# register file's read data. No cell is added, removed, resized or moved:
# used spare inputs are cut from their group's tie and joined to base nets
# found by query. The placed design is written as DEF for the held route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set log [open $::env(REPORTS_DIR)/6_eco2_connect.rpt w]

proc note {text} {
  global log
  puts $log $text
  puts "ECO2: $text"
}

proc fail {text} {
  error "ECO2: $text"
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

# Spare groups
# Names are spare_<column>_<row>_<cell>_<n>; the group's place is its tie.
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_(.+)_(\d+)$} [$inst getName] -> column row cell index]} {
    dict lappend groups ${column}_$row [list $cell $inst]
  }
}
if {[dict size $groups] != 36} {
  fail "found [dict size $groups] spare groups, expected 36"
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

# Takes the next unused spare of a cell from a group
set used {}
proc take_spare {group cell} {
  global groups used
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    if {$kind eq $cell && [lsearch -exact $used $inst] < 0} {
      lappend used $inst
      return $inst
    }
  }
  fail "spare group $group has no free $cell"
}

# Tapped nets
# The take signal of the output queue is out_valid and out_ready, made by the
# gate behind out_ready's port buffer and inverted once. The stall condition
# is taken from out_valid's register and from a branch of the take signal's
# inverse off the critical path: the port buffer's own net has no delay in
# front of the spare register and fails hold at the fast corner.
set valid_register [find_inst {u_remap.out_valid$_DFF_P_}]
set out_valid [pin_net $valid_register Q]
note "tap out_valid: [describe $out_valid]"

set port_net [[$block findBTerm out_ready] getNet]
set port_loads [loads $port_net]
if {[llength $port_loads] != 1 || ![string match buf_* [cell_of [[lindex $port_loads 0] getInst]]]} {
  fail "out_ready does not drive one port buffer"
}
set port_buffer_net [output_net [[lindex $port_loads 0] getInst]]
set take_loads [loads $port_buffer_net]
if {[llength $take_loads] != 1 || ![string match nand2_* [cell_of [[lindex $take_loads 0] getInst]]]} {
  fail "out_ready's port buffer does not drive one nand2"
}
set take_gate [[lindex $take_loads 0] getInst]
set take_n [output_net $take_gate]

# The gate's other input must come from out_valid's register through buffers
foreach iterm [$take_gate getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne $port_buffer_net} {
    set net [$iterm getNet]
  }
}
for {set step 0} {$net ne $out_valid && $step < 6} {incr step} {
  set inst [[driver $net] getInst]
  if {![regexp {^(clk)?buf_} [cell_of $inst]]} {
    fail "the take gate's other input is not a buffered out_valid"
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
    }
  }
}
if {$net ne $out_valid} {
  fail "the take gate's other input is not a buffered out_valid"
}
set take_loads [loads $take_n]
if {[llength $take_loads] != 1 || ![string match inv_* [cell_of [[lindex $take_loads 0] getInst]]]} {
  fail "the take gate does not drive one inverter"
}
set take [output_net [[lindex $take_loads 0] getInst]]
note "take signal (out_valid and out_ready): [describe $take]"

# Groups by the output queue and by the read data
set read_register [find_inst {u_regs.read_data\[14\]$_DFFE_PP_}]
set east_group [nearest_group [center $valid_register]]
set west_group [nearest_group [center $read_register]]
note "east group spare_$east_group at [um [group_place $east_group]], [expr {[distance [center $valid_register] [group_place $east_group]] / 1000.0}] um from out_valid's register"
note "west group spare_$west_group at [um [group_place $west_group]], [expr {[distance [center $read_register] [group_place $west_group]] / 1000.0}] um from read_data\[14\]'s register"

# A copy of the take signal off its critical path: of the inverter pairs on
# the take signal within reach of the east group, the one whose output has
# the most setup slack on the extracted wires. The take signal itself leads
# the out_ready group's worst path.
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_[string toupper $corner])
  set spef $::env(RESULTS_DIR)/6_0_start.$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
set best -1e18
foreach first [loads $take] {
  if {![string match inv_* [cell_of [$first getInst]]]} {
    continue
  }
  foreach second [loads [output_net [$first getInst]]] {
    set inst [$second getInst]
    if {![string match inv_* [cell_of $inst]]
        || [distance [center $inst] [group_place $east_group]] > 100000} {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/Y] slack_max]
    note "take signal copy [describe [output_net $inst]]: setup slack $slack ns"
    if {$slack > $best} {
      set best $slack
      set take_copy [output_net $inst]
    }
  }
}
if {![info exists take_copy]} {
  fail "no inverter pair on the take signal by the east group"
}
note "tap a copy of the take signal: [describe $take_copy]"

# Register file nets
# The STATUS read select is the term that joins COEF_ALIGN (flags[5]) into
# bit 13 of the read data. The STATUS write decode is the one net common to
# the clear terms of the flags (five of six share it at most three gates
# from their register), low when a STATUS write is carried out.
# The core reset is the term that clears COEF_ALIGN's next state.
set read_next [pin_net $read_register D]
note "read data bit 14 next value (cut and joined again): [describe $read_next]"

set flag_register [find_inst {u_regs.flags\[5\]$_DFF_P_}]
set flag_q [pin_net $flag_register Q]
set bit13_gate [[driver [pin_net [find_inst {u_regs.read_data\[13\]$_DFFE_PP_}] D]] getInst]
foreach {first second} {A1 A2 A2 A1 B1 B2 B2 B1} {
  set iterm [$bit13_gate findITerm $first]
  if {$iterm ne "NULL" && [$iterm getNet] eq $flag_q} {
    set status_select [pin_net $bit13_gate $second]
  }
}
if {![info exists status_select]} {
  fail "COEF_ALIGN is not an AND term of read_data\[13\]'s next value"
}
note "tap the STATUS read select: [describe $status_select]"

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
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend result {*}[fanin [$iterm getNet] [expr {$depth - 1}]]
    }
  }
  return $result
}
set counts {}
for {set bit 0} {$bit < 6} {incr bit} {
  foreach net [lsort -unique [fanin [pin_net [find_inst "u_regs.flags\\\[$bit\\\]\$_DFF_P_"] D] 3]] {
    set drive [driver $net]
    if {$drive ne "NULL" && [string match nand2_* [cell_of [$drive getInst]]]} {
      dict incr counts $net
    }
  }
}
set common [dict keys [dict filter $counts value {[5-6]}]]
if {[llength $common] != 1} {
  fail "the flags' clear terms share [llength $common] nand2 outputs ([lmap net $common {describe $net}]), expected one"
}
set status_write_n [lindex $common 0]
note "tap the STATUS write decode (low for a write): [describe $status_write_n]"

set flag_gate [[driver [pin_net $flag_register D]] getInst]
if {![string match a21oi_* [cell_of $flag_gate]]} {
  fail "COEF_ALIGN's next value is not an a21oi"
}
set reset [pin_net $flag_gate B1]
set seen 0
foreach net [fanin $reset 5] {
  set drive [driver $net]
  if {$drive ne "NULL" && [[$drive getInst] getName] eq {u_core_reset.second$_DFF_P_}} {
    set seen 1
  }
}
if {!$seen} {
  fail "COEF_ALIGN's clear term [$reset getName] does not come from the core reset"
}
note "tap the core reset (high in reset), a local branch: [describe $reset]"

# The flag, its clear and the read join stand in the group nearest
# read_data[14]'s register. The STATUS write decode's nand2 is too weak for
# a branch to it, and the buffered access_wdata[14] nearly so, since both
# end short of it, so buffers in the group nearest the decode's nand2 (on
# the way of both) take them on.
set flag_group $west_group
set decode_group [nearest_group [center [[driver $status_write_n] getInst]]]

set wdata_register [find_inst {u_regs.access_wdata\[14\]$_DFFE_PP_}]
set wdata [pin_net $wdata_register Q]
set best [distance [center $wdata_register] [group_place $decode_group]]
foreach iterm [loads $wdata] {
  set inst [$iterm getInst]
  if {[regexp {^(clk)?buf_} [cell_of $inst]]} {
    set copy [output_net $inst]
    foreach load [loads $copy] {
      set d [distance [center [$load getInst]] [group_place $decode_group]]
      if {$d < $best} {
        set best $d
        set wdata $copy
      }
    }
  }
}
note "tap access_wdata\[14\]: [describe $wdata]"

# Pins and nets before the change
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
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Connections
# A used spare input leaves its tie; outputs get new nets.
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

# East: the stall condition and its register
# The take signal is out_valid and out_ready, so out_valid xor take is
# out_valid and not out_ready in one gate.
set stall_gate [take_spare $east_group xor2_2]
set stall_register [take_spare $east_group sdfxtp_1]
note "stall condition in group spare_$east_group"
join_pin $stall_gate A $out_valid
join_pin $stall_gate B $take_copy
join_pin $stall_gate X [new_net eco2_stall_set]
join_pin $stall_register D [$block findNet eco2_stall_set]
set stall_q [pin_net $stall_register Q]
note "  stall register output [describe $stall_q] (its scan load stays)"

set join_group $west_group
note "flag, clear and read join in group spare_$flag_group, buffers of the decode and access_wdata\[14\] in group spare_$decode_group"

# Repeaters along the band
# The sdfxtp_1 drives a buffer in its own group. The wire to the flag's
# group is cut into spans of at most about ECO2_REPEATER_SPAN, each ended by
# a buffer in a band group between the two; of the possible chains of that
# many groups the one with the shortest longest span is taken.
set span [expr {int($::env(ECO2_REPEATER_SPAN) * 1000)}]
set start [group_place $east_group]
set end [group_place $flag_group]
set length [distance $start $end]
set count [expr {int(ceil(double($length) / $span)) - 1}]
set candidates {}
foreach group [dict keys $groups] {
  set x [lindex [group_place $group] 0]
  if {[regexp {_[12]$} $group] && $group ni [list $east_group $flag_group $decode_group]
      && $x < [lindex $start 0] && $x > [lindex $end 0]} {
    lappend candidates [list $x $group]
  }
}
set nodes [list $east_group {*}[lmap entry [lsort -real -decreasing -index 0 $candidates] {lindex $entry 1}] $flag_group]
# longest(k,j): the least longest span of a chain of k buffers ending at node j
set last [expr {[llength $nodes] - 1}]
set longest(0,0) 0
for {set k 1} {$k <= $count + 1} {incr k} {
  for {set j 1} {$j <= $last} {incr j} {
    if {($k == $count + 1) != ($j == $last)} {
      continue
    }
    for {set i 0} {$i < $j} {incr i} {
      if {![info exists longest([expr {$k - 1}],$i)]} {
        continue
      }
      set cost [expr {max($longest([expr {$k - 1}],$i),
        [distance [group_place [lindex $nodes $i]] [group_place [lindex $nodes $j]]])}]
      if {![info exists longest($k,$j)] || $cost < $longest($k,$j)} {
        set longest($k,$j) $cost
        set from($k,$j) $i
      }
    }
  }
}
if {![info exists longest([expr {$count + 1}],$last)]} {
  fail "no chain of $count band groups between spare_$east_group and spare_$flag_group"
}
set chain {}
set j $last
for {set k [expr {$count + 1}]} {$k > 1} {incr k -1} {
  set j $from($k,$j)
  set chain [linsert $chain 0 [lindex $nodes $j]]
}
set chain [linsert $chain 0 $east_group]
note "repeaters: [llength $chain] for [expr {$length / 1000.0}] um, longest span\
  [expr {$longest([expr {$count + 1}],$last) / 1000.0}] um, groups [lmap group $chain {string cat spare_ $group}]"
set net $stall_q
set index 0
foreach group $chain {
  set repeater [take_spare $group buf_4]
  incr index
  join_pin $repeater A $net
  set net [new_net eco2_stall_$index]
  join_pin $repeater X $net
}
set stall $net

# West: the flag and its clear
# The spare enable flop has no reset pin, so the reset goes through D and
# DE: it loads on a stall, a clear or the reset, and takes the stall unless
# in reset. With quiet = not stall and not reset, the next value is
# not (quiet or reset), which is the stall outside reset. It is an a21oi
# with one AND input on the group's high tie, since the group's second nor2
# has its output shut in by base wires.
# The buffers take over the base loads that lie east of their group, so
# that the base drivers see the short way to the group and no more.
set decode_buffer [take_spare $decode_group buf_4]
set status_write_copy [new_net eco2_status_write_n]
set wdata_buffer [take_spare $decode_group buf_4]
set wdata_copy [new_net eco2_wdata14]
set group_x [lindex [group_place $decode_group] 0]
foreach {net copy} [list $status_write_n $status_write_copy $wdata $wdata_copy] {
  foreach iterm [loads $net] {
    if {[lindex [center [$iterm getInst]] 0] > $group_x} {
      join_pin [$iterm getInst] [[$iterm getMTerm] getName] $copy
    }
  }
}
join_pin $decode_buffer A $status_write_n
join_pin $decode_buffer X $status_write_copy
join_pin $wdata_buffer A $wdata
join_pin $wdata_buffer X $wdata_copy

set quiet_gate [take_spare $flag_group nor2_2]
set wdata_inverter [take_spare $flag_group inv_2]
set load_gate [take_spare $flag_group o21ai_2]
set next_gate [take_spare $flag_group a21oi_2]
set flag [take_spare $flag_group sedfxtp_1]

join_pin $quiet_gate A $stall
join_pin $quiet_gate B $reset
join_pin $quiet_gate Y [new_net eco2_stalled_quiet]
join_pin $wdata_inverter A $wdata_copy
join_pin $wdata_inverter Y [new_net eco2_wdata14_n]
join_pin $load_gate A1 $status_write_copy
join_pin $load_gate A2 [$block findNet eco2_wdata14_n]
join_pin $load_gate B1 [$block findNet eco2_stalled_quiet]
join_pin $load_gate Y [new_net eco2_stalled_load]
join_pin $next_gate A1 [$block findNet eco2_stalled_quiet]
join_pin $next_gate A2 [group_tie $flag_group high]
join_pin $next_gate B1 $reset
join_pin $next_gate Y [new_net eco2_stalled_next]
join_pin $flag D [$block findNet eco2_stalled_next]
join_pin $flag DE [$block findNet eco2_stalled_load]
set flag_q [pin_net $flag Q]
note "  flag output [describe $flag_q] (its scan load stays)"

# West: the read join
# With the STATUS read select at 1 the base's next value of bit 14 is 0, so
# a mux on the select gives the flag there and the base value elsewhere.
# The select's inv_2 cannot drive a branch to the group as well as its seven
# loads, so a buffer of the group takes them all over, the mux included, and
# the inv_2 drives the buffer alone.
set select_buffer [take_spare $join_group buf_4]
set select_copy [new_net eco2_status_select]
foreach iterm [loads $status_select] {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $select_copy
}
join_pin $select_buffer A $status_select
join_pin $select_buffer X $select_copy
set join_mux [take_spare $join_group mux2_2]
join_pin $join_mux S $select_copy
join_pin $join_mux A0 $read_next
join_pin $join_mux A1 $flag_q
join_pin $join_mux X [new_net eco2_read_data14_next]
join_pin $read_register D [$block findNet eco2_read_data14_next]

# Nets to route, without their start wires
set rerouted {}
foreach net [$block getNets] {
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
note "spares used: [llength $used]: [lmap inst $used {$inst getName}]"
note "nets to route: [llength $rerouted]: $rerouted"
close $log

set handle [open $::env(RESULTS_DIR)/6_0_eco2_nets.txt w]
puts $handle [join $rerouted "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/6_0_eco2_spares.txt w]
foreach inst $used {
  set box [$inst getBBox]
  puts $handle "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle

# Pins of the used spares that the route joins, for the held nets whose met1
# would shut them in
set handle [open $::env(RESULTS_DIR)/6_0_eco2_pins.txt w]
foreach inst $used {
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
write_def $::env(RESULTS_DIR)/6_0_eco2_connected.def
write_db $::env(RESULTS_DIR)/6_0_eco2_connected.odb
