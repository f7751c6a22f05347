# Insertion delay and skew of each clock, at one corner and mode

source [file join [file dirname [info script]] load_corner.tcl]

# Sinks by kind
# Registers and SRAM clock pins are the leaves of the trees. Clock gates sit
# inside them and are listed apart, since they are meant to be early.
proc latency_row {label pins} {
  if {$pins eq {}} {
    return [format "  %-10s %5d" $label 0]
  }
  set early {}
  set late {}
  set slews {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
  return [format "  %-10s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$early]}] \
    [tcl::mathfunc::max {*}$slews]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock latency at $corner, mode $mode, [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
puts $report "Latency of the rising edge and worst slew in ns, early and late derates included.\n"
puts $report [format "  %-10s %5s %8s %8s %8s %8s %8s" sinks count earliest latest mean spread slew]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  set gates {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ *sdlclkp*"] {
    set pin [get_pins [get_full_name $cell]/CLK]
    if {$name in [get_name [get_property $pin clocks]]} {
      lappend gates $pin
    }
  }
  puts $report "$name"
  puts $report [latency_row registers $registers]
  puts $report [latency_row SRAMs $macros]
  puts $report [latency_row gates $gates]
}
close $report

report_clock_latency -digits 3 >> $::env(CLOCK_REPORT)
report_clock_skew -setup -digits 3 >> $::env(CLOCK_REPORT)
report_clock_skew -hold -digits 3 >> $::env(CLOCK_REPORT)
