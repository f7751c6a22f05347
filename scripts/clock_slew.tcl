# Slew at every pin of the clock networks, at one corner and mode
# Every pin from the clock ports down to the register and SRAM clock pins is
# read: tree buffers, clock gates, the test clock mux and the leaves. The
# limit is the tightest set_max_transition of the constraints, on the design
# or on clock paths. The script ends with an error where a pin is over it.

rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  if {"-data_path" ni $args} {
    lappend ::slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list set_max_transition_as_read {*}$args]
}
set ::slew_limits {}
source [file join [file dirname [info script]] load_corner.tcl]
if {$::slew_limits eq {}} {
  error "the constraints of mode $mode set no slew limit"
}
set limit [tcl::mathfunc::min {*}$::slew_limits]

# Walk the networks from the clock sources. A leaf ends the walk: a register
# clock pin or a pin of a macro. Gates, buffers and muxes pass it on.
set visited {}
set pins {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pins $source
    lappend nets {*}[get_nets -of_objects $source]
  }
}
while {$nets ne {}} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $visited $name]} {
    continue
  }
  dict set visited $name 1
  foreach pin [get_pins -of_objects $net] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin is_register_clock] || [get_property $cell is_memory]} {
      continue
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      lappend pins $output
      lappend nets {*}[get_nets -of_objects $output]
    }
  }
}

set report [open $::env(SLEW_REPORT) w]
puts $report "Clock network slew at $corner, mode $mode, [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
puts $report [format "Limit %.3f ns from the constraints\n" $limit]
set worst 0.0
set over 0
set checked 0
foreach pin [lsort -unique $pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "no slew at [get_full_name $pin]"
  }
  incr checked
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    puts $report [format "over  %-60s %.3f" [get_full_name $pin] $slew]
  }
}
puts $report [format "\n%d pins, worst %.3f ns at %s, %d over the limit" $checked $worst $worst_pin $over]
close $report
puts [format "Clock slew at %s, mode %s: %d pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
  $corner $mode $checked $worst $worst_pin $limit $over]
if {$over > 0} {
  error "$over clock network pins over the slew limit at $corner, mode $mode"
}
