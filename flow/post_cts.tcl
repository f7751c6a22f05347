# Timing repair behind the built tree

# SRAM clock branches
# An SRAM's clock pins lie on its edges, over 100 um from the nearest row, so
# each leaf buffer drives a long wire. At drive 4 that pin's slew came within
# 3 ps of sign-off's limit at the typical corner. The tree also leaves these
# pins up to 0.4 ns behind their read data registers. Every buffer from the
# memory's clock gate to its pins gets the strongest approved clock buffer and
# the gate the strongest gate, which brings the pins about 0.1 ns earlier.
# They keep these cells through repair.
set branch_cells {}
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    while 1 {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        dict set branch_cells [get_full_name $cell] [list $cell $::env(CTS_ROOT_BUF)]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      } else {
        if {[string match *__sdlclkp_* [get_property $cell ref_name]]} {
          dict set branch_cells [get_full_name $cell] [list $cell $::env(SRAM_CLOCK_GATE)]
        }
        break
      }
    }
  }
}
foreach {cell master} [concat {*}[dict values $branch_cells]] {
  replace_cell $cell $master
  set_dont_touch $cell
}

# The port budgets count from the tree's mean arrival, so the constraints are
# read again before repair.
source $::env(BLOCK_ROOT)/flow/modes.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
