# Bad copies of the placed design for the placement checks, one a run
# BAD_CASE=macro: one SRAM moved off the manufacturing grid and onto its neighbour
# BAD_CASE=supply: a cell's power pin taken off its net, and a loose VDD strap

set results $::env(FLOW_RESULTS)
set out $::env(BAD_DIR)
file mkdir $out

read_db $results/3_place.odb
set block [ord::get_db_block]

if {$::env(BAD_CASE) eq "macro"} {
  set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getType]}] BLOCK]
  set first [lindex $macros 0 0]
  set second [lindex $macros 1 0]
  $first setPlacementStatus PLACED
  $first setLocation [expr {[[$second getBBox] xMin] + 3}] [[$second getBBox] yMin]
  $first setPlacementStatus FIRM
  write_db $out/macro.odb
}

if {$::env(BAD_CASE) eq "supply"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      [$inst findITerm VPWR] disconnect
      break
    }
  }
  set vdd [$block findNet VDD]
  set wire [odb::dbSWire_create $vdd ROUTED]
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer met4] 1000000 700000 1001600 710000 STRIPE
  write_db $out/supply.odb
}

