# Setup, hold and limits of a saved stage, at one corner and mode

source [file join [file dirname [info script]] load_corner.tcl]

set report $::env(TIMING_REPORT)
set out [open $report w]
puts $out "Timing at $corner, mode $mode, [file tail $::env(LAYOUT_DB)], $::env(PARASITICS) parasitics"
close $out
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
