# Timing of a saved stage at both corners, with ideal clocks and estimated wires

set results $::env(FLOW_RESULTS)
set stage $::env(STAGE)
set report $::env(STAGE_REPORT)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_LIB)
read_liberty -corner fast $::env(SRAM_LIB)
read_db $results/$stage.odb
read_sdc $results/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Setup is worst at the slow corner and hold at the fast one, so the totals
# over both corners are theirs. The path lists name the corner.
set out [open $report w]
puts $out "$stage, ideal clocks, placement parasitics"
close $out
report_worst_slack -max -digits 3 >> $report
report_tns -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -fields {fanout capacitance slew} -digits 3 >> $report
report_checks -corner fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
