# Setup and hold into the registers that release 3.3's change feeds, at one
# corner and mode: the acknowledge level and the request synchronizer's two
# flops. Run on release 3.2's layout and on release 3.3's for the comparison.

source [file join [file dirname [info script]] load_corner.tcl]

set ends {}
foreach name {{u_regs.acknowledge$_DFFE_PP_} {u_regs.u_request_sync.first$_DFF_P_} {u_regs.u_request_sync.second$_DFF_P_}} {
  set pin [get_pins -quiet $name/D]
  if {$pin eq ""} {
    error "ECO3 paths: no pin $name/D"
  }
  lappend ends $pin
}

set report [open $::env(ECO3_PATH_REPORT) w]
# The core clock is shift_clk in shift mode.
set clock [get_clocks -quiet core_clk]
if {$clock eq ""} {
  set clock [get_clocks shift_clk]
}
puts $report "Paths into the changed registers at $corner, mode $mode, [get_full_name $clock] [get_property $clock period] ns,\
  [file tail [file dirname $::env(LAYOUT_DB)]]/[file tail $::env(LAYOUT_DB)]"
puts $report [format "%-5s %-44s %-44s %8s" check startpoint endpoint slack]
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  foreach end $ends {
    set paths [find_timing_paths -to $end -path_delay $delay -group_path_count 1]
    # The first flop's data comes from reg_clk alone once the core reset is
    # off it, and the crossing's bound has no hold side.
    if {[llength $paths] == 0} {
      puts $report [format "%-5s %-44s %-44s %8s" $check - [get_full_name $end] "no path"]
      continue
    }
    set path [lindex $paths 0]
    set start [get_full_name [get_property $path startpoint]]
    puts $report [format "%-5s %-44s %-44s %8.3f" $check $start [get_full_name $end] [get_property $path slack]]
  }
}
close $report
