# Routed metal-only change as a database (stage HELD_STEM, written as HELD_OUTPUT)
# The held nets have their start wires again in the spliced DEF. Cells and
# fill are the base's, so nothing is placed here.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_$::env(HELD_STEM)_spliced.def

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/$::env(HELD_OUTPUT).odb
write_def $::env(RESULTS_DIR)/$::env(HELD_OUTPUT).def
