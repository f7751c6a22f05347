# Functional and shift modes at both corners, for timing repair
# Naming a mode drops the constraints read without one, so the functional
# ones are read again under their own name. The shift scenes need parasitics
# before their constraints are read, because the port budgets take the mean
# tree arrival in them. A caller with extracted wires names its SPEF files by
# corner in ::extracted_spef.

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)

set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
if {[info exists ::extracted_spef]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner shift_$corner [dict get $::extracted_spef $corner]
  }
} else {
  estimate_parasitics -placement
}
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set_mode func
