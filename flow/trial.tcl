# Trial of release 2.2's metal-only change on a copy of the routed base
# Joins spares to the same kinds of base nets as release 2.2 (found by query
# on this netlist), cuts used spare inputs from their tie and writes the
# connected design as DEF for the held route. No cell is added or moved.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set log [open $::env(REPORTS_DIR)/6_trial_connect.rpt w]
set stage_name Trial
source $::env(BLOCK_ROOT)/flow/eco_lib.tcl
load_spare_groups

# Spares whose joined pins an earlier route found shut in by held wires are
# taken last, so that a free twin in the group stands in for them.
set avoid {}
set avoid_file $::env(RESULTS_DIR)/6_0_trial_avoid.txt
if {[file exists $avoid_file]} {
  set handle [open $avoid_file]
  set avoid [lsort -unique [split [string trim [read $handle]]]]
  close $handle
}

set used {}

# Output queue taps
# The take signal is out_valid and out_ready. Its gates are the nand2 and
# and2 cells among the loads of out_ready's port buffer whose other input is
# out_valid's register output behind buffers and an even number of
# inverters. Repair may have cloned the synthesized gate.
set valid_register [find_inst {u_remap.out_valid$_DFF_P_}]
set out_valid [pin_net $valid_register Q]

set port_net [[$block findBTerm out_ready] getNet]
set port_loads [loads $port_net]
if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
  fail "out_ready does not drive one port buffer"
}
set port_buffer_net [output_net [[lindex $port_loads 0] getInst]]
set take_gates {}
foreach iterm [loads $port_buffer_net] {
  set inst [$iterm getInst]
  if {![regexp {^(nand2|and2)_} [cell_of $inst]]} {
    continue
  }
  foreach net [input_nets $inst] {
    if {$net eq $port_buffer_net} {
      continue
    }
    foreach entry [through_repeaters $net] {
      lassign $entry behind inverted
      if {$behind eq $out_valid && $inverted % 2 == 0 && $inst ni $take_gates} {
        lappend take_gates $inst
      }
    }
  }
}
if {$take_gates eq {}} {
  fail "no nand2 or and2 of out_ready's port buffer and a buffered out_valid"
}
foreach gate $take_gates {
  note "take gate: [describe [output_net $gate]]"
}

set read_register [find_inst {u_regs.read_data\[14\]$_DFFE_PP_}]
set east_group [nearest_group [center $valid_register]]
set west_group [nearest_group [center $read_register]]
if {$::env(TRIAL_WEST_GROUP) ne ""} {
  if {![dict exists $groups $::env(TRIAL_WEST_GROUP)]} {
    fail "no spare group spare_$::env(TRIAL_WEST_GROUP)"
  }
  note "west group set to spare_$::env(TRIAL_WEST_GROUP) in place of the nearest, spare_$west_group"
  set west_group $::env(TRIAL_WEST_GROUP)
}
note "east group spare_$east_group at [um [group_place $east_group]], [expr {[distance [center $valid_register] [group_place $east_group]] / 1000.0}] um from out_valid's register"
note "west group spare_$west_group at [um [group_place $west_group]], [expr {[distance [center $read_register] [group_place $west_group]] / 1000.0}] um from read_data\[14\]'s register"

# The base's tap of the take signal beside the east group
# (flow/take_tap.tcl), in place of a copy that repair may or may not leave
# there. Its sense is taken from the path back to a take gate.
set take_tap [$block findInst eco_tap_take]
if {$take_tap eq "NULL"} {
  fail "the base has no tap of the take signal, eco_tap_take"
}
if {![is_buffer $take_tap] && ![is_inverter $take_tap]} {
  fail "the take tap eco_tap_take is a [cell_of $take_tap], not a buffer or an inverter"
}
set tap_input [lindex [input_nets $take_tap] 0]
if {$tap_input eq ""} {
  fail "the take tap eco_tap_take has no input net"
}
foreach entry [through_repeaters $tap_input] {
  lassign $entry behind inverted
  set drive [driver $behind]
  if {$drive ne "NULL" && [$drive getInst] in $take_gates} {
    set gate_inverts [string match nand2_* [cell_of [$drive getInst]]]
    set take_sense [expr {($gate_inverts + $inverted + [is_inverter $take_tap]) % 2}]
  }
}
if {![info exists take_sense]} {
  fail "the take tap eco_tap_take ([cell_of $take_tap]) is not behind a gate of out_valid and out_ready: [describe $tap_input]"
}
set tap_distance [distance [center $take_tap] [group_place $east_group]]
if {$tap_distance > 100000} {
  fail "the take tap eco_tap_take is [expr {$tap_distance / 1000.0}] um from spare_$east_group"
}
note "take tap eco_tap_take ([cell_of $take_tap]) at [um [center $take_tap]], [expr {$tap_distance / 1000.0}] um from\
  spare_$east_group, [expr {$take_sense ? "inverse of the take signal" : "the take signal"}], on [describe $tap_input]"

# Extracted wires, for the slack of the candidate taps
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_[string toupper $corner])
  set spef $::env(RESULTS_DIR)/6_0_start.$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}

proc setup_slack {net} {
  set drive [driver $net]
  return [get_property [get_pins [[$drive getInst] getName]/[[$drive getMTerm] getName]] slack_max]
}

proc near_east {net} {
  global east_group
  return [expr {[distance [center [[driver $net] getInst]] [group_place $east_group]] <= 100000}]
}

# Nets that carry a net's value through buffers and inverters, each with the
# number of inverters on the way
proc copies {net inverted depth} {
  set result {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_inverter $inst]} {
      set next [expr {$inverted + 1}]
    } elseif {[is_buffer $inst]} {
      set next $inverted
    } else {
      continue
    }
    set copy [output_net $inst]
    lappend result [list $copy $next]
    if {$depth > 1} {
      lappend result {*}[copies $copy $next [expr {$depth - 1}]]
    }
  }
  return $result
}

# out_valid is taken at its register where the register lies within 60 um
# of the east group. Release 2.2 found a weak driver good for no longer
# branch at ss, and the register's Q is an x1. Farther off, the tap is a
# copy of out_valid in either sense, driven by a cell of size 4 or more
# within reach of the group.
set valid_taps {}
if {[distance [center $valid_register] [group_place $east_group]] > 60000} {
  foreach entry [copies $out_valid 0 3] {
    lassign $entry copy inverted
    set drive_cell [cell_of [[driver $copy] getInst]]
    if {![near_east $copy] || ![regexp {_(\d+)$} $drive_cell -> size] || $size < 4} {
      continue
    }
    set slack [setup_slack $copy]
    note "out_valid copy [describe $copy], [expr {$inverted % 2 ? "inverted" : "in sense"}]: setup slack $slack ns"
    lappend valid_taps [list $copy [expr {$inverted % 2}] $slack]
  }
  if {$valid_taps eq {}} {
    fail "out_valid's register is far from spare_$east_group and no strong copy lies by it"
  }
} else {
  lappend valid_taps [list $out_valid 0 [setup_slack $out_valid]]
}

# The out_valid tap in the sense of the take tap with the most setup slack
# on the extracted wires, so that the xor of the two is the stall condition.
# Where no tap has that sense, one in the other sense is taken (the xor then
# gives the inverse of the stall condition), since the trial measures the
# routing.
set same_sense {}
foreach valid $valid_taps {
  if {[lindex $valid 1] == $take_sense} {
    lappend same_sense $valid
  }
}
if {$same_sense eq {}} {
  note "no out_valid tap in the sense of the take tap: the xor gives the inverse of the stall condition"
  set same_sense $valid_taps
}
set best -1e18
foreach valid $same_sense {
  lassign $valid valid_copy sense slack
  if {$slack > $best} {
    set best $slack
    set out_valid $valid_copy
    set valid_sense $sense
  }
}
note "tap out_valid[expr {$valid_sense ? " (inverted)" : ""}]: [describe $out_valid]"

# Register file taps
# The STATUS read select is the partner of COEF_ALIGN (flags[5]) in the AND
# term that joins it into bit 13 of the read data, in the gate at the
# register or in a nand2 or and2 up to two gates behind it.
set read_next [pin_net $read_register D]
note "read data bit 14 next value (cut and joined again): [describe $read_next]"

set flag_register [find_inst {u_regs.flags\[5\]$_DFF_P_}]
set flag_q [pin_net $flag_register Q]
set bit13_gate [[driver [pin_net [find_inst {u_regs.read_data\[13\]$_DFFE_PP_}] D]] getInst]
set term_gates [list $bit13_gate]
set front [list $bit13_gate]
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach gate $front {
    foreach net [input_nets $gate] {
      set drive [driver $net]
      if {$drive ne "NULL" && [regexp {^(nand2|and2)_} [cell_of [$drive getInst]]]} {
        lappend next [$drive getInst]
      }
    }
  }
  lappend term_gates {*}$next
  set front $next
}
foreach gate $term_gates {
  foreach {first second} {A B B A A1 A2 A2 A1 B1 B2 B2 B1} {
    set iterm [$gate findITerm $first]
    if {$iterm ne "NULL" && [$iterm getNet] eq $flag_q && [$gate findITerm $second] ne "NULL"} {
      set status_select [pin_net $gate $second]
    }
  }
}
if {![info exists status_select]} {
  fail "COEF_ALIGN is not in an AND term of read_data\[13\]'s next value"
}
note "tap the STATUS read select: [describe $status_select]"

# The STATUS write decode is the one gate output common to the clear terms
# of the flags (five or six of six share it at most three gates from their
# register, or four where none does at three). Buffers and inverters are
# left out, since the reset tree reaches every flag too. The trial's clear
# takes it high for a write: an AND is tapped, and an OR or NAND, low for a
# write, is tapped at its one inverter.
foreach depth {3 4} {
  set counts {}
  for {set bit 0} {$bit < 6} {incr bit} {
    foreach net [lsort -unique [fanin [pin_net [find_inst "u_regs.flags\\\[$bit\\\]\$_DFF_P_"] D] $depth]] {
      set drive [driver $net]
      if {$drive ne "NULL" && ![is_buffer [$drive getInst]] && ![is_inverter [$drive getInst]]
          && ![string match *df* [cell_of [$drive getInst]]]} {
        dict incr counts $net
      }
    }
  }
  set common [dict keys [dict filter $counts value {[5-6]}]]
  if {$common ne {}} {
    break
  }
}
if {[llength $common] != 1} {
  fail "the flags' clear terms share [llength $common] gate outputs ([lmap net $common {describe $net}]), expected one"
}
set status_write [lindex $common 0]
set decode_cell [cell_of [[driver $status_write] getInst]]
if {[regexp {^(or|nand)} $decode_cell]} {
  note "STATUS write decode (low for a write), $depth gates deep: [describe $status_write]"
  set inverted {}
  foreach iterm [loads $status_write] {
    if {[is_inverter [$iterm getInst]]} {
      lappend inverted [output_net [$iterm getInst]]
    }
  }
  if {[llength $inverted] != 1} {
    fail "the STATUS write decode [describe $status_write] drives [llength $inverted] inverters, expected one"
  }
  set status_write [lindex $inverted 0]
} elseif {![regexp {^and} $decode_cell]} {
  fail "the STATUS write decode [describe $status_write] is not an AND, high for a write, nor an OR or NAND"
}
note "tap the STATUS write decode (high for a write): [describe $status_write]"

# The core reset is the input of COEF_ALIGN's next-value gate that clears it
# and comes from the core reset's synchronizer.
set flag_gate [[driver [pin_net $flag_register D]] getInst]
switch -glob -- [cell_of $flag_gate] {
  nor2_* {
    set reset_pins {A B}
  }
  a21oi_* {
    set reset_pins {B1}
  }
  default {
    fail "COEF_ALIGN's next value is a [cell_of $flag_gate], not a nor2 or a21oi"
  }
}
foreach pin $reset_pins {
  set net [pin_net $flag_gate $pin]
  set entries [through_repeaters $net]
  foreach candidate [fanin [lindex $entries end 0] 4] {
    set drive [driver $candidate]
    if {$drive ne "NULL" && [[$drive getInst] getName] eq {u_core_reset.second$_DFF_P_}} {
      set reset $net
    }
  }
}
if {![info exists reset]} {
  fail "no clear term of COEF_ALIGN's next value comes from the core reset"
}
note "tap the core reset (high in reset), a local branch: [describe $reset]"

# The flag, its clear and the read join stand in the west group. Buffers in
# the group nearest the decode take the write decode and access_wdata[14]
# on; the west group's own two buf_4 are short by one, since the read join
# needs one, so that group is left out of the choice.
set flag_group $west_group
set join_group $west_group
set decode_group [nearest_group [center [[driver $status_write] getInst]] [list $flag_group]]

set wdata_register [find_inst {u_regs.access_wdata\[14\]$_DFFE_PP_}]
set wdata [pin_net $wdata_register Q]
set best [distance [center $wdata_register] [group_place $decode_group]]
foreach iterm [loads $wdata] {
  set inst [$iterm getInst]
  if {[is_buffer $inst]} {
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
set pins_before [pins_of_nets]

# East: the stall condition and its register
set stall_gate [take_spare $east_group xor2_2]
set stall_register [take_spare $east_group sdfxtp_1]
note "stall condition in group spare_$east_group"
set take_copy [new_net trial_take]
join_pin $take_tap [expr {[is_inverter $take_tap] ? "Y" : "X"}] $take_copy
join_pin $stall_gate A $out_valid
join_pin $stall_gate B $take_copy
join_pin $stall_gate X [new_net trial_stall_set]
join_pin $stall_register D [$block findNet trial_stall_set]
set stall_q [pin_net $stall_register Q]
note "  stall register output [describe $stall_q] (its scan load stays)"
note "flag, clear and read join in group spare_$flag_group, buffers of the decode and access_wdata\[14\] in group spare_$decode_group"

# Repeaters along the band
# The wire from the east group to the flag's group is cut into spans of at
# most about TRIAL_REPEATER_SPAN, each ended by a buffer in a band group
# between the two; of the possible chains of that many groups the one with
# the shortest longest span is taken.
set span [expr {int($::env(TRIAL_REPEATER_SPAN) * 1000)}]
set start [group_place $east_group]
set end [group_place $flag_group]
set length [distance $start $end]
set count [expr {int(ceil(double($length) / $span)) - 1}]
# A group whose buf_4 are all on the list to avoid is left out.
proc repeater_free {group} {
  global groups avoid
  foreach entry [dict get $groups $group] {
    lassign $entry kind inst
    if {$kind eq "buf_4" && [$inst getName] ni $avoid} {
      return 1
    }
  }
  return 0
}
set candidates {}
foreach group [dict keys $groups] {
  set x [lindex [group_place $group] 0]
  if {[regexp {_[12]$} $group] && $group ni [list $east_group $flag_group $decode_group]
      && $x < [lindex $start 0] && $x > [lindex $end 0]} {
    if {[repeater_free $group]} {
      lappend candidates [list $x $group]
    } else {
      note "spare_$group left out of the chain: its buf_4 are shut in"
    }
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
  set net [new_net trial_stall_$index]
  join_pin $repeater X $net
}
set stall $net

# West: the flag and its clear
# The spare enable flop has no reset pin, so the reset goes through D and
# DE. With quiet = not stall and not reset, the flag loads where quiet is
# low or a STATUS write clears bit 14, and its next value is not (quiet or
# reset), the stall outside reset (an a21oi with one AND input on the high
# tie). The clear is a nand2 of the decode and access_wdata[14], both high
# for a clear, and the load a nand2 of the clear and quiet.
# The buffers take over the base loads that lie east of their group, so
# that the base drivers see the short way to the group and no more.
set decode_buffer [take_spare $decode_group buf_4]
set status_write_copy [new_net trial_status_write]
set wdata_buffer [take_spare $decode_group buf_4]
set wdata_copy [new_net trial_wdata14]
set group_x [lindex [group_place $decode_group] 0]
foreach {net copy} [list $status_write $status_write_copy $wdata $wdata_copy] {
  foreach iterm [loads $net] {
    if {[lindex [center [$iterm getInst]] 0] > $group_x} {
      join_pin [$iterm getInst] [[$iterm getMTerm] getName] $copy
    }
  }
}
join_pin $decode_buffer A $status_write
join_pin $decode_buffer X $status_write_copy
join_pin $wdata_buffer A $wdata
join_pin $wdata_buffer X $wdata_copy

set quiet_gate [take_spare $flag_group nor2_2]
set clear_gate [take_spare $flag_group nand2_2]
set load_gate [take_spare $flag_group nand2_2]
set next_gate [take_spare $flag_group a21oi_2]
set flag [take_spare $flag_group sedfxtp_1]

join_pin $quiet_gate A $stall
join_pin $quiet_gate B $reset
join_pin $quiet_gate Y [new_net trial_stalled_quiet]
join_pin $clear_gate A $status_write_copy
join_pin $clear_gate B $wdata_copy
join_pin $clear_gate Y [new_net trial_stalled_clear_n]
join_pin $load_gate A [$block findNet trial_stalled_clear_n]
join_pin $load_gate B [$block findNet trial_stalled_quiet]
join_pin $load_gate Y [new_net trial_stalled_load]
join_pin $next_gate A1 [$block findNet trial_stalled_quiet]
join_pin $next_gate A2 [group_tie $flag_group high]
join_pin $next_gate B1 $reset
join_pin $next_gate Y [new_net trial_stalled_next]
join_pin $flag D [$block findNet trial_stalled_next]
join_pin $flag DE [$block findNet trial_stalled_load]
set flag_q [pin_net $flag Q]
note "  flag output [describe $flag_q] (its scan load stays)"

# West: the read join
# A mux on the STATUS read select gives the trial's flag in bit 14 of a
# STATUS read and the base's next value elsewhere. As in release 2.2, a
# buffer of the group takes over all the select's loads, the mux included.
set select_buffer [take_spare $join_group buf_4]
set select_copy [new_net trial_status_select]
foreach iterm [loads $status_select] {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $select_copy
}
join_pin $select_buffer A $status_select
join_pin $select_buffer X $select_copy
set join_mux [take_spare $join_group mux2_2]
join_pin $join_mux S $select_copy
join_pin $join_mux A0 $read_next
join_pin $join_mux A1 $flag_q
join_pin $join_mux X [new_net trial_read_data14_next]
join_pin $read_register D [$block findNet trial_read_data14_next]

# Nets to route, without their start wires
set rerouted [changed_nets $pins_before]
set groups_used [lsort -unique [lmap inst $used {regsub {^spare_(\d+_\d+)_.*} [$inst getName] {\1}}]]
note "spares used: [llength $used] in [llength $groups_used] groups: [lmap inst $used {$inst getName}]"
note "nets to route: [llength $rerouted]: $rerouted"
close $log

# Pins of the used spares and of the take tap that the route joins, for the
# held nets whose met1 would shut them in
write_route_inputs trial $rerouted $used [linsert $used end $take_tap]
write_def $::env(RESULTS_DIR)/6_0_trial_connected.def
write_db $::env(RESULTS_DIR)/6_0_trial_connected.odb
