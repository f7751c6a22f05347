# ECO 1 route
# Routes the nets whose pins changed in a design read from DEF, in which
# every other signal net is held as special wiring. The router keeps special
# wiring and routes around it, where in the full database it moves the
# wires of neighbours to make way.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco1_held.def

source $::env(BLOCK_ROOT)/flow/layers.tcl
global_route -congestion_iterations 50
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco1_drc.rpt -no_timing {*}$::env(DETAILED_ROUTE_ARGS)
source $::env(BLOCK_ROOT)/flow/route_antennas.tcl
if {[check_antennas]} {
  error "ECO1: antenna violations are left on the new routes"
}

# Violations that are left, for the next try to free their neighbours
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_eco1_left.rpt

write_def $::env(RESULTS_DIR)/6_0_eco1_routed.def
