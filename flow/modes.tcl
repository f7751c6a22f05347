# Functional and shift modes at both corners, for timing repair
# Naming a mode drops the constraints read without one, so the functional
# ones are read again under their own name. The shift scenes need parasitics
# before their constraints are read, because the port budgets take the mean
# tree arrival in them. A caller with extracted wires names its SPEF files by
# corner in ::extracted_spef.

set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC_FILE)

# The timing repair on extracted wires (flow/timing_eco.tcl) aims the
# coefficient inputs at a later budget than the constraints give, by
# ::coef_input_margin ns, so that they keep the slack that a later change
# through a spare needs (their reach). Sign-off and the views read the
# constraints unchanged. The budget is taken from the constraints' own line,
# and a repair without that line stops.
if {[info exists ::coef_input_margin] && $::coef_input_margin != 0} {
  set sdc_file [open $::env(FUNC_SDC_FILE)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_input_delay \{\*\}\$core -max ([0-9.]+) \$coefficient_inputs$} $sdc_text -> coef_budget]} {
    error "modes: no maximum input delay of the coefficient inputs in $::env(FUNC_SDC_FILE)"
  }
  set coef_delay [expr {$coef_budget + $::coef_input_margin}]
  set_input_delay {*}[at_mean_arrival core_clk] -max $coef_delay [get_ports {coef_valid coef_data*}]
  puts "Repair: coefficient inputs at $coef_delay ns, the constraints' $coef_budget plus $::coef_input_margin"
}

# out_ready likewise, by ::out_ready_margin ns
if {[info exists ::out_ready_margin] && $::out_ready_margin != 0} {
  set sdc_file [open $::env(FUNC_SDC_FILE)]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp -line {^set_input_delay \{\*\}\$core -max ([0-9.]+) \[get_ports out_ready\]$} $sdc_text -> ready_budget]} {
    error "modes: no maximum input delay of out_ready in $::env(FUNC_SDC_FILE)"
  }
  set ready_delay [expr {$ready_budget + $::out_ready_margin}]
  set_input_delay {*}[at_mean_arrival core_clk] -max $ready_delay [get_ports out_ready]
  puts "Repair: out_ready at $ready_delay ns, the constraints' $ready_budget plus $::out_ready_margin"
}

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
