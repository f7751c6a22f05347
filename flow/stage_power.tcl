# Power of a saved stage on the activity of one testbench run

set results $::env(FLOW_RESULTS)
set stage $::env(STAGE)
set activity $::env(ACTIVITY)
set scope $::env(ACTIVITY_SCOPE)
set table_file $::env(POWER_TABLE)
set summary_file $::env(POWER_SUMMARY)
set unannotated_file $::env(POWER_UNANNOTATED)
set unannotated_limit $::env(UNANNOTATED_LIMIT_PERCENT)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# Typical corner
read_liberty $::env(TT_LIB)
read_liberty $::env(SRAM_LIB)
read_db $results/$stage.odb

# Constraints
# The clock tree exists from 4_cts on, and the constraints then propagate
# the clocks by themselves.
set tree_stage [expr {[scan $stage %d] >= 4}]
set ::clock_tree_built $tree_stage
read_sdc $::env(FUNC_SDC)
if {$tree_stage} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$stage eq "5_1_grt"} {
  # The database keeps the global routes. The guides are read only where it
  # has none, because reading them over the routes changes nothing.
  if {[catch {estimate_parasitics -global_routing}]} {
    read_guides $results/route.guide
    estimate_parasitics -global_routing
  }
  set parasitics "global routes"
} elseif {$stage in {3_place 4_cts}} {
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  puts "stage power: no parasitics for $stage, give SPEF"
  exit 1
}

# Activity
if {[string match *.vcd $activity]} {
  read_vcd -scope $scope $activity
} else {
  read_saif -scope $scope $activity
}

# Instances
# Every pin of a cell with a timing view and a net counts. A pin counts as
# annotated when its activity came from the file read above, or from a clock
# where the clock reaches it ungated: the timer keeps the clock's own rate
# there, which is the rate the run had.
set table [open $table_file w]
set left [open $unannotated_file w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set unannotated 0
array set origins {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    incr origins($origin)
    if {$origin ni {vcd saif user clock}} {
      incr unannotated
      puts $left "[get_full_name $pin] $origin"
    }
  }
}
close $table
close $left

# Summary
set out [open $summary_file w]
puts $out "stage $stage, [expr {$tree_stage ? {propagated clocks} : {ideal clocks}}], $parasitics"
puts $out "activity [file tail $activity], scope $scope"
puts $out "pins $pins, not annotated $unannotated"
foreach origin [lsort [array names origins]] {
  puts $out "pins from $origin: $origins($origin)"
}
close $out
report_power -digits 6 >> $summary_file

set share [expr {$pins ? 100.0 * $unannotated / $pins : 100.0}]
puts [format "stage power: %d of %d pins not annotated (%.2f%%)" $unannotated $pins $share]
if {$pins == 0 || $share > $unannotated_limit} {
  puts "stage power: FAIL, more than $unannotated_limit% of pins not annotated"
  exit 1
}
puts "stage power: done"
