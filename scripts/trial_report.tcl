# Span, routed length and worst slew of each net that the trial routed
# The nets come from TRIAL_NETS (name and kind a line) and the measures go to
# TRIAL_MEASURES, one tab-separated line a net. Every pin of a net is timed,
# and a pin that timing does not know stops the script.

source [file join [file dirname [info script]] load_corner.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set nets {}
set handle [open $::env(TRIAL_NETS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne "" && ![string match #* $line]} {
    lappend nets [lindex [split $line "\t"] 0]
  }
}
close $handle
if {$nets eq {}} {
  error "Trial report: no nets in $::env(TRIAL_NETS)"
}

set output [open $::env(TRIAL_MEASURES) w]
puts $output "# net\tdriver\tpins\tspan_um\tlength_um\tslew_ns\tworst_pin"
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "Trial report: no net $name in $::env(LAYOUT_DB)"
  }

  # Span: half the perimeter of the box round the pins
  set x1 1e18
  set y1 1e18
  set x2 -1e18
  set y2 -1e18
  set pins {}
  set driver -
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend pins [list $pin_name pin]
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName] ([string map {sky130_fd_sc_hd__ {}} [[[$iterm getInst] getMaster] getName]])"
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
    lappend pins [list [$bterm getName] port]
  }
  if {[llength $pins] < 2} {
    error "Trial report: net $name has [llength $pins] pins"
  }
  set span [expr {double(($x2 - $x1) + ($y2 - $y1)) / $units}]

  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "Trial report: net $name has no wires"
  }
  set length [expr {double([$wire getLength]) / $units}]

  # Worst slew at any pin
  set worst -1
  set worst_pin -
  foreach entry $pins {
    lassign $entry pin_name kind
    if {$kind eq "pin"} {
      set sta_pin [get_pins -quiet $pin_name]
    } else {
      set sta_pin [get_ports -quiet $pin_name]
    }
    if {[llength $sta_pin] != 1} {
      error "Trial report: timing does not know $pin_name of net $name"
    }
    set slew [get_property $sta_pin slew_max]
    if {![string is double -strict $slew]} {
      error "Trial report: no slew at $pin_name of net $name"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
  }
  puts $output [format "%s\t%s\t%d\t%.2f\t%.2f\t%.4f\t%s" $name $driver [llength $pins] $span $length $worst $worst_pin]
}
close $output
puts "Trial report: [llength $nets] nets measured at $corner on extracted wires"
