# Setup and hold of the paths that release 2.2 made, at one corner and mode
# The ends are the used spare registers' data and enable pins and the read
# data register whose next value was joined again; the starts are the used
# spare registers. Each hold path names the capture register's clock pin and
# the leaf buffer that drives it. The out_ready group's worst setup path is
# given for the comparison with release 2.1.

source [file join [file dirname [info script]] load_corner.tcl]

set spares {}
set handle [open $::env(ECO2_SPARES)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    lappend spares [lindex $line 0]
  }
}
close $handle

set ends {}
set starts {}
foreach name $spares {
  set cell [get_cells $name]
  if {[get_property $cell is_sequential]} {
    lappend starts $cell
    foreach pin {D DE} {
      set pins [get_pins -quiet $name/$pin]
      if {$pins ne ""} {
        lappend ends $pins
      }
    }
  }
}
# Release 2.1's layout is given no spares: only the group is reported.
if {$spares ne {}} {
  lappend ends [get_pins {u_regs.read_data\[14\]$_DFFE_PP_/D}]
  if {$starts eq {}} {
    error "ECO2 paths: no used spare register"
  }
}

proc clock_leaf {pin} {
  set clock_pin [get_pins [file dirname [get_full_name $pin]]/CLK]
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [list [get_full_name $clock_pin] [get_full_name [get_cells -of_objects $driver]]]
}

set report [open $::env(ECO2_PATH_REPORT) w]
set clock [lindex [all_clocks] 0]
puts $report "Paths of release 2.2 at $corner, mode $mode, [get_full_name $clock] [get_property $clock period] ns,\
  [file tail [file dirname $::env(LAYOUT_DB)]]/[file tail $::env(LAYOUT_DB)]"
puts $report [format "%-5s %-44s %-44s %8s %s" check startpoint endpoint slack "capture clock pin, leaf"]
foreach delay {max min} {
  set check [dict get {max setup min hold} $delay]
  foreach end $ends {
    set paths [find_timing_paths -to $end -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $report [format "%-5s %-44s %-44s %8s" $check - [get_full_name $end] untimed]
      continue
    }
    set path [lindex $paths 0]
    puts $report [format "%-5s %-44s %-44s %8.3f %s" $check [get_full_name [get_property $path startpoint]] \
      [get_full_name $end] [get_property $path slack] [clock_leaf $end]]
  }
  foreach start $starts {
    set paths [find_timing_paths -from $start -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "ECO2 paths: no $check path from [get_full_name $start]"
    }
    set path [lindex $paths 0]
    puts $report [format "%-5s %-44s %-44s %8.3f" $check [get_full_name $start] \
      [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
if {$mode eq "func"} {
  set path [lindex [find_timing_paths -from [get_ports out_ready] -path_delay max -group_path_count 1] 0]
  puts $report [format "%-5s %-44s %-44s %8.3f" "group" out_ready [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $report
if {$mode eq "func"} {
  sta::redirect_file_append_begin $::env(ECO2_PATH_REPORT)
  report_checks -from [get_ports out_ready] -path_delay max -format full -digits 3
  sta::redirect_file_end
}
