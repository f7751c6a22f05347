# Timing ECO on the routed block
# Repairs the setup and hold that are left, in both modes at both corners on
# extracted wires, and routes again only the nets that changed. It runs in the
# flow's own variables (make run) on a copy of 5_route.odb in a results folder
# of its own, and writes 6_1_fill.odb there for the final report and GDS.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(BLOCK_ROOT)/flow/timing_eco.tcl
source $::env(BLOCK_ROOT)/flow/route_antennas.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
