# Timing repair behind the built tree

# SRAM clock leaves
# An SRAM's clock pins lie on its edges, over 100 um from the nearest row, so
# each leaf buffer drives a long wire. At drive 4 that pin's slew came within
# 3 ps of sign-off's limit at the typical corner. The leaves get the strongest
# approved clock buffer and keep it through repair.
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    replace_cell $driver $::env(CTS_ROOT_BUF)
    set_dont_touch $driver
  }
}

# The port budgets count from the tree's mean arrival, so the constraints are
# read again before repair.
source $::env(BLOCK_ROOT)/flow/modes.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
