# Synthesis of the block for the slow corner
# Inputs come from the environment (tools.mk sets them).

set_thread_count $env(SYNTH_THREADS)

# Libraries: the cell library first for its units, the memory view last
read_liberty $env(SYNTH_CELL_LIB)
read_liberty $env(SYNTH_MACRO_LIB)
read_lef $env(SYNTH_TECH_LEF) $env(SYNTH_CELL_LEF) $env(SYNTH_MACRO_LEF)

set dont_use {}
set list_file [open $env(SYNTH_DONT_USE)]
foreach line [split [read $list_file] "\n"] {
  set cell [string trim $line]
  if {$cell ne "" && ![string match "#*" $cell]} {
    lappend dont_use $cell
  }
}
close $list_file
set_dont_use $dont_use

# Registers as written
# The RTL check and the equivalence proof pair registers by name, so none may
# be merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Top parameters, as NAME=VALUE words in SYNTH_PARAMETERS
set parameters {}
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}

read_rtl -top $env(SYNTH_TOP) {*}$parameters {*}$env(SYNTH_SOURCES)
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

synthesize -stages $env(SYNTH_STAGES)

report_results
report_cell_usage -flat > $env(SYNTH_REPORTS)/cell_usage.rpt
report_results > $env(SYNTH_REPORTS)/results.rpt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.rpt
write_netlist -flat $env(SYNTH_NETLIST)
