# Insertion delay and skew of each clock by group of sinks, and its mean against
# release 1.1, at one corner and mode

# Reference means of release 1.1
# CLOCK_REFERENCE names the table of release 1.1's means, or is none where
# there is nothing to compare (the shift mode and the table's own run).
if {![info exists ::env(CLOCK_REFERENCE)] || $::env(CLOCK_REFERENCE) eq ""} {
  error "CLOCK_REFERENCE is not set: give the reference table or none"
}
set reference_file $::env(CLOCK_REFERENCE)
set reference {}
if {$reference_file ne "none"} {
  if {![file readable $reference_file]} {
    error "no reference table $reference_file"
  }
  # Window around the reference, in percent below and above it
  foreach side {EARLY LATE} {
    set limit $::env(CLOCK_INSERTION_$side)
    if {![string is double -strict $limit] || $limit <= 0} {
      error "CLOCK_INSERTION_$side '$limit' is not a positive percentage"
    }
  }
  set early $::env(CLOCK_INSERTION_EARLY)
  set late $::env(CLOCK_INSERTION_LATE)
  set window "-${early}% to +${late}%"
  set input [open $reference_file]
  set number 0
  while {[gets $input line] >= 0} {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]] || [lindex $fields 3] <= 0} {
      error "$reference_file:$number: expected mode, corner, clock and mean in ns: $line"
    }
    lassign $fields row_mode row_corner row_clock row_mean
    if {[dict exists $reference $row_mode $row_corner $row_clock]} {
      error "$reference_file:$number: second row for $row_clock at $row_corner in mode $row_mode"
    }
    dict set reference $row_mode $row_corner $row_clock $row_mean
  }
  close $input
}

source [file join [file dirname [info script]] load_corner.tcl]

# Cell that a clock pin hangs from
# The walk goes up through the tree's buffers and inverters and stops at the
# first other cell: a clock gate, the test clock mux, or none at the port.
proc clock_owner {pin} {
  while 1 {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} {
      error "clock pin [get_full_name $pin] is not connected"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq {}} {
      if {[get_ports -quiet -of_objects $net] eq {}} {
        error "net [get_full_name $net] of clock pin [get_full_name $pin] has no driver"
      }
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}

proc parent {name} {
  set cut [string last . $name]
  if {$cut < 0} {
    return ""
  }
  string range $name 0 [expr {$cut - 1}]
}

# Modules that hold a memory
# Registers behind a gate in such a module take the memory's read data.
set memory_modules {}
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  lappend memory_modules [parent [get_full_name $macro]]
}

# Group of a clock pin
# Gates and the mux are kit cells inside a wrapper module, so the wrapper
# names the group, and the module around it names a memory.
proc clock_group {pin} {
  global memory_modules
  set owner [clock_owner $pin]
  if {$owner eq {}} {
    return "free-running registers"
  }
  set wrapper [parent $owner]
  set module [parent $wrapper]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    return "$module clock pins"
  }
  if {$module in $memory_modules} {
    return "$module read data"
  }
  return $wrapper
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / (2 * [llength $pins])}
}

proc latency_row {label pins} {
  set early {}
  set late {}
  set slews {}
  foreach pin $pins {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    lappend slews [get_property $pin slew_max]
  }
  format "  %-40s %5d %8.3f %8.3f %8.3f %8.3f %8.3f" $label [llength $pins] \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] [mean_arrival $pins] \
    [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [tcl::mathfunc::max {*}$slews]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock insertion at $corner, mode $mode, [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
puts $report "Rising edge in ns. Earliest takes the early derate and latest the late one, mean is the"
puts $report "average of both, skew is the spread of the late arrivals and slew the worst in the group.\n"
puts $report [format "  %-40s %5s %8s %8s %8s %8s %8s" group count earliest latest mean skew slew]

set clocks [all_clocks]
if {$clocks eq {}} {
  error "no clocks in mode $mode"
}
set means {}
foreach clock $clocks {
  set name [get_name $clock]
  set pins [all_registers -clock $name -clock_pins]
  if {$pins eq {}} {
    error "clock $name reaches no register"
  }

  # Mean insertion at the flops
  # The SRAM clock pins are left out, because the chip balances its tree to
  # the register clock pins. The macros' offset is listed in the groups.
  set flops {}
  foreach pin $pins {
    if {![get_property [get_cells -of_objects $pin] is_memory]} {
      lappend flops $pin
    }
  }
  if {$flops eq {}} {
    error "clock $name reaches no flop"
  }
  dict set means $name [list [llength $flops] [mean_arrival $flops]]

  set groups {}
  foreach pin $pins {
    dict lappend groups [clock_group $pin] $pin
  }
  set gates {}
  foreach cell [get_cells -hierarchical * -filter "ref_name =~ *sdlclkp*"] {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {$name in [get_name [get_property $pin clocks]]} {
      lappend gates $pin
    }
  }

  puts $report $name
  set labels [lsort -dictionary [dict keys $groups]]
  set free [lsearch -exact $labels "free-running registers"]
  if {$free > 0} {
    set labels [linsert [lreplace $labels $free $free] 0 "free-running registers"]
  }
  foreach label $labels {
    puts $report [latency_row $label [dict get $groups $label]]
  }
  if {$gates ne {}} {
    puts $report [latency_row "clock gates (CLK)" $gates]
  }

  # Memory clock pins against their read data registers
  set offsets {}
  foreach label $labels {
    if {[regexp {^(.*) clock pins$} $label -> module] && [dict exists $groups "$module read data"]} {
      lappend offsets [format "  %-40s %8.3f" $module \
        [expr {[mean_arrival [dict get $groups $label]] - [mean_arrival [dict get $groups "$module read data"]]}]]
    }
  }
  if {$offsets ne {}} {
    puts $report "\n  Mean arrival of the SRAM clock pins less that of their read data registers"
    puts $report [join $offsets \n]
  }
  puts $report ""
}
close $report

report_clock_latency -digits 3 >> $::env(CLOCK_REPORT)
report_clock_skew -setup -digits 3 >> $::env(CLOCK_REPORT)
report_clock_skew -hold -digits 3 >> $::env(CLOCK_REPORT)

# Mean insertion of each clock against release 1.1
set report [open $::env(CLOCK_REPORT) a]
puts $report "\nMean insertion at the register clock pins, SRAM clock pins left out (rising edge, ns)"
set failures {}
if {$reference_file eq "none"} {
  puts $report [format "  %-10s %5s %8s" clock pins mean]
  dict for {name figures} $means {
    puts $report [format "  %-10s %5d %8.3f" $name {*}$figures]
  }
  puts $report "Not compared with a reference."
} else {
  puts $report "Reference [file tail $reference_file], allowed change $window"
  puts $report [format "  %-10s %5s %8s %9s %8s" clock pins mean reference change]
  set rows {}
  if {[dict exists $reference $mode $corner]} {
    set rows [dict get $reference $mode $corner]
  }
  dict for {name figures} $means {
    lassign $figures count mean
    if {![dict exists $rows $name]} {
      puts $report [format "  %-10s %5d %8.3f %9s %8s" $name $count $mean - -]
      lappend failures "$name: no reference mean at $corner in mode $mode"
      continue
    }
    set expected [dict get $rows $name]
    set change [expr {100.0 * ($mean - $expected) / $expected}]
    puts $report [format "  %-10s %5d %8.3f %9.3f %+7.2f%%" $name $count $mean $expected $change]
    if {$change < -$early || $change > $late} {
      lappend failures [format "%s: mean %.3f ns is %+.2f%% from the reference %.3f ns, outside %s" \
        $name $mean $change $expected $window]
    }
  }
  dict for {name expected} $rows {
    if {![dict exists $means $name]} {
      lappend failures "$name: in the reference at $corner in mode $mode, but not a clock of the layout"
    }
  }
}
# A clock whose miss stands in the pending list under clock_insertion_NAME is
# reported as open, with its figures, and stops nothing.
set pending_keys {}
if {[info exists ::env(CLOCK_PENDING)] && $::env(CLOCK_PENDING) ne ""} {
  set pending_file [open $::env(CLOCK_PENDING)]
  foreach line [split [read $pending_file] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && [string first : $key] < 0 && ![string match #* $key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}
set open_failures {}
foreach failure $failures {
  set clock_name [lindex [split $failure :] 0]
  if {"clock_insertion_$clock_name" in $pending_keys} {
    puts $report "OPEN $failure (listed as clock_insertion_$clock_name)"
    puts "OPEN $failure (listed as clock_insertion_$clock_name)"
  } else {
    puts $report "FAIL $failure"
    puts "FAIL $failure"
    lappend open_failures $failure
  }
}
set failures $open_failures
close $report

if {[info exists ::env(CLOCK_MEANS)] && $::env(CLOCK_MEANS) ne ""} {
  set output [open $::env(CLOCK_MEANS) w]
  dict for {name figures} $means {
    puts $output [format "%s %s %s %.4f" $mode $corner $name [lindex $figures 1]]
  }
  close $output
}

if {$failures ne {}} {
  error "[llength $failures] clock insertion means missing or outside $window of [file tail $reference_file]"
}
