# Worst setup path of each group of paths, at one corner and mode

source [file join [file dirname [info script]] load_corner.tcl]

proc registers_of {prefix} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[string match "$prefix.*" [get_full_name $cell]]} {
      lappend cells $cell
    }
  }
  if {$cells eq {}} {
    error "path groups: no register under $prefix"
  }
  return $cells
}

set memories [get_cells -hierarchical * -filter "is_memory"]
if {[llength $memories] != 10} {
  error "path groups: [llength $memories] memories, expected 10"
}

# Groups
# The replay control of the reorder buffer feeds the gap filler's edge split,
# out_ready fans out to the output queue, and the memories' read data is
# taken half a cycle after their falling-edge read.
set groups [list \
  "internal, all" [list -from [all_registers -clock_pins] -to [all_registers -data_pins]] \
  "reorder to gap" [list -from [registers_of u_reorder] -to [registers_of u_gap]] \
  "pixel inputs" [list -from [get_ports {pix_valid pix_sof pix_eor pix_data*}]] \
  "pix_ready" [list -to [get_ports pix_ready]] \
  "out_ready" [list -from [get_ports out_ready]] \
  "outputs" [list -to [get_ports {out_valid out_data* out_row* out_sof out_last}]] \
  "coefficient inputs" [list -from [get_ports {coef_valid coef_data*}]] \
  "coef_ready" [list -to [get_ports coef_ready]] \
  "register port inputs" [list -from [get_ports {reg_req reg_write reg_addr* reg_wdata*}]] \
  "register port outputs" [list -to [get_ports {reg_ack reg_rdata*}]] \
]
foreach memory $memories {
  lappend groups "read [get_full_name $memory]" [list -from $memory]
}

set report [open $::env(GROUP_REPORT) w]
set period [get_property [get_clocks core_clk] period]
puts $report "Worst setup path of each group at $corner, mode $mode, core_clk $period ns,\
  [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
puts $report [format "%-46s %-48s %-48s %8s" group startpoint endpoint slack]
foreach {name arguments} $groups {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "path groups: no path in group $name"
  }
  set path [lindex $paths 0]
  puts $report [format "%-46s %-48s %-48s %8.3f" $name \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [get_property $path slack]]
}
close $report
