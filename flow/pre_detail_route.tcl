# Last design rule repair on the saved global routes
# Within the global route stage, the new nets of its last repairs were priced
# lower than their routes give once read back: a hold buffer's 314 um net
# showed 0.36 ns there and 0.43 ns here, and reached 0.51 ns at sign-off. This
# session reads the routes afresh, so the repair sees them.

source $::env(BLOCK_ROOT)/flow/layers.tcl
source $::env(BLOCK_ROOT)/flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
