# Worst setup and hold slack of each interface's port paths, at one corner

source [file join [file dirname [info script]] load_corner.tcl]

set interfaces {
  "pixel input" {pix_*}
  "coefficients" {coef_*}
  "output" {out_*}
  "register port" {reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}
}

set report [open $::env(PORT_REPORT) w]
puts $report "Port paths at $corner, mode $mode, [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
puts $report [format "%-16s %-8s %10s %10s" interface side setup hold]
foreach {name patterns} $interfaces {
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  foreach side {inputs outputs} {
    set ports [set $side]
    if {[llength $ports] == 0} {
      continue
    }
    set slacks {}
    foreach delay {max min} {
      if {$side eq "inputs"} {
        set path [find_timing_paths -from $ports -path_delay $delay -group_path_count 1]
      } else {
        set path [find_timing_paths -to $ports -path_delay $delay -group_path_count 1]
      }
      if {[llength $path] == 0} {
        error "port report: no $delay path on the $side of $name"
      }
      lappend slacks [get_property [lindex $path 0] slack]
    }
    puts $report [format "%-16s %-8s %10.3f %10.3f" $name $side {*}$slacks]
  }
}
close $report
