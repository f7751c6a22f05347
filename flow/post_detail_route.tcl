# After detailed routing: the clock insertion trim, timing repair on
# extracted wires, then antenna repair

source $::env(BLOCK_ROOT)/flow/clock_trim.tcl
source $::env(BLOCK_ROOT)/flow/timing_eco.tcl
source $::env(BLOCK_ROOT)/flow/route_antennas.tcl
