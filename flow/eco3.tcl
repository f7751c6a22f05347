# Release 3.3: the register crossing's core side without the core reset, in
# metal on release 3.2's routed base
# The request synchronizer's two flops lose the core reset at their AND
# gates, whose reset inputs join their data inputs, and the acknowledge
# level's next value passes a spare mux that holds a given acknowledge until
# the request falls. Found by query, no cell is added or
# moved, and the connected design is written as DEF for the held route.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set log [open $::env(REPORTS_DIR)/6_eco3_connect.rpt w]
set stage_name ECO3
source $::env(BLOCK_ROOT)/flow/eco_lib.tcl
load_spare_groups
set avoid {}
set used {}

# Crossing registers
set request [find_inst {u_regs.request$_DFFE_PP_}]
set first [find_inst {u_regs.u_request_sync.first$_DFF_P_}]
set second [find_inst {u_regs.u_request_sync.second$_DFF_P_}]
set acknowledge [find_inst {u_regs.acknowledge$_DFFE_PP_}]
set core_reset [find_inst {u_core_reset.second$_DFF_P_}]

# A net that the core reset's synchronizer drives through the reset tree's
# buffers and inverters and the reset mux
proc from_core_reset {net} {
  global core_reset
  for {set step 0} {$step < 40} {incr step} {
    set drive [driver $net]
    if {$drive eq "NULL" || (![is_buffer [$drive getInst]] && ![is_inverter [$drive getInst]])} {
      break
    }
    set net [lindex [input_nets [$drive getInst]] 0]
  }
  foreach candidate [fanin $net 4] {
    set drive [driver $candidate]
    if {$drive ne "NULL" && [$drive getInst] eq $core_reset} {
      return 1
    }
  }
  return 0
}

# The request synchronizer
# Each flop's D is an and2 of its data and the core reset, high out of
# reset. The data input must come from the flop before it (the request
# register, then the first flop) through repeaters at most.
proc reset_gate {flop data_register} {
  set gate [[driver [pin_net $flop D]] getInst]
  if {![regexp {^and2_} [cell_of $gate]]} {
    fail "[$flop getName]/D is driven by [$gate getName] ([cell_of $gate]), not an and2"
  }
  set data_q [pin_net $data_register Q]
  set reset_pin ""
  set data_pin ""
  foreach pin {A B} {
    set net [pin_net $gate $pin]
    set behind [lmap entry [through_repeaters $net] {lindex $entry 0}]
    if {$data_q in $behind} {
      set data_pin $pin
    } elseif {[from_core_reset $net]} {
      set reset_pin $pin
    }
  }
  if {$data_pin eq "" || $reset_pin eq ""} {
    fail "[$gate getName] in front of [$flop getName] is not the and2 of [$data_register getName] and the core reset"
  }
  note "[$flop getName]: reset gate [$gate getName] ([cell_of $gate]) at [um [center $gate]],\
    data on $data_pin, core reset on $reset_pin: [describe [pin_net $gate $reset_pin]]"
  return [list $gate $reset_pin $data_pin]
}

set first_gate [reset_gate $first $request]
set second_gate [reset_gate $second $first]

# The acknowledge level
# Its next value today is the core reset and the request and (the level or
# the end of an access). With the spare mux on the level, a given level
# follows the request alone, and a level at 0 takes that next value, which
# is 0 in reset.
set next [pin_net $acknowledge D]
set level [pin_net $acknowledge Q]
set request_core [pin_net $second Q]
set next_driver [[driver $next] getInst]
set reset_term 0
foreach candidate [fanin $next 3] {
  if {[from_core_reset $candidate]} {
    set reset_term 1
  }
}
if {!$reset_term} {
  fail "the acknowledge level's next value does not depend on the core reset: [describe $next]"
}
note "acknowledge level: [describe $level]"
note "its next value today: [describe $next]"
note "synchronized request: [describe $request_core]"

# Spares
# The group nearest the acknowledge register, which must lie within reach of
# the register and of the synchronized request's flop.
set group [nearest_group [center $acknowledge]]
foreach inst [list $acknowledge $second] {
  set reach [distance [center $inst] [group_place $group]]
  if {$reach > 60000} {
    fail "spare_$group is [expr {$reach / 1000.0}] um from [$inst getName]"
  }
}
note "spare group spare_$group at [um [group_place $group]],\
  [expr {[distance [center $acknowledge] [group_place $group]] / 1000.0}] um from the acknowledge register"

# Pins and nets before the change
set pins_before [pins_of_nets]

# Joins
# An AND gate with both inputs on its data passes the data alone.
foreach entry [list $first_gate $second_gate] {
  lassign $entry gate reset_pin data_pin
  join_pin $gate $reset_pin [pin_net $gate $data_pin]
}
set hold_mux [take_spare $group mux2_2]
join_pin $hold_mux S $level
join_pin $hold_mux A0 $next
join_pin $hold_mux A1 $request_core
join_pin $hold_mux X [new_net eco3_acknowledge_next]
join_pin $acknowledge D [$block findNet eco3_acknowledge_next]

# Nets to route, without their start wires
set rerouted [changed_nets $pins_before]
note "spares used: [llength $used]: [lmap inst $used {$inst getName}]"
note "nets to route: [llength $rerouted]: $rerouted"
close $log

# Every cell on a routed net has a pin that the route must reach.
set joined {}
foreach name $rerouted {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm getInst] ni $joined} {
      lappend joined [$iterm getInst]
    }
  }
}
write_route_inputs eco3 $rerouted $used $joined
write_def $::env(RESULTS_DIR)/6_0_eco3_connected.def
write_db $::env(RESULTS_DIR)/6_0_eco3_connected.odb
