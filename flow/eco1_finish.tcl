# ECO 1 finish
# Reads the routed design, in which the held nets have their start wires
# again, puts back the fill cells that the new cells leave clear under their
# own names, fills the rest and writes the database for the final report.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_eco1_spliced.def
set block [ord::get_db_block]
set db [ord::get_db]
set report [open $::env(REPORTS_DIR)/6_eco1_fill.rpt w]

# Supply pins of the new fill
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}

# Fill of the start layout where it stays clear of new cells
set start_cells {}
set handle [open $::env(RESULTS_DIR)/6_0_eco1_cells.txt]
while {[gets $handle name] >= 0} {
  dict set start_cells $name 1
}
close $handle
set boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    puts $report "cell: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
  }
}
set restored 0
set dropped {}
set handle [open $::env(RESULTS_DIR)/6_0_eco1_fillers.txt]
while {[gets $handle filler] >= 0} {
  lassign $filler name master location orient
  set master [$db findMaster $master]
  lassign $location x y
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend dropped $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
close $handle
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts $report "fill: $restored kept, [llength $dropped] taken out: $dropped"
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
