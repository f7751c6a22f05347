# A saved stage as a Verilog netlist, named by STAGE and written to NETLIST
# Taps, fill and decaps have no signal pins and no logic view, so they are left
# out of the netlist.

read_db $::env(FLOW_RESULTS)/$::env(STAGE).odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}

write_verilog -remove_cells $physical_only $::env(NETLIST)
