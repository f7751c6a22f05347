# Picture of ECO 1's layout: the memories, the cells that the ECO added and
# the wires of their nets, with every other cell and wire left out

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set new_cells {}
set handle [open $::env(ECO_CELLS)]
while {[gets $handle name] >= 0} {
  dict set new_cells $name 1
}
close $handle

foreach net [$block getNets] {
  set keep 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_cells [[$iterm getInst] getName]]} {
      set keep 1
      break
    }
  }
  if {!$keep && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(ECO_PICTURE)
