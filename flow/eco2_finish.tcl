# Release 2.2 finish
# Reads the routed design, in which the held nets have their start wires
# again, and writes the database for the final report and GDS. Cells and
# fill are release 2.1's, so nothing is placed here.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco2_spliced.def
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
