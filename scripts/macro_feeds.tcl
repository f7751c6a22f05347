# Supply vias at both faces of every SRAM
# The macros' met4 supply stripes run along their lower and upper faces. Each
# face must meet met5 through vias of both nets, or half of its stripes hang
# on the macro's own ring.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set face_depth [expr {8.0 * $dbu}]

# Met4 to met5 vias by net
set vias {}
foreach net_name {VDD VSS} {
  set centers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "met4" || [[$via getTopLayer] getName] ne "met5"} {
        continue
      }
      lappend centers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  dict set vias $net_name $centers
}

set report [open $::env(FEEDS_REPORT) w]
puts $report [format "%-44s %-6s %6s %6s" macro face VDD VSS]
set missing 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  foreach face {lower upper} {
    if {$face eq "lower"} {
      set low [$box yMin]
      set high [expr {[$box yMin] + $face_depth}]
    } else {
      set low [expr {[$box yMax] - $face_depth}]
      set high [$box yMax]
    }
    set counts {}
    foreach net_name {VDD VSS} {
      set count 0
      foreach center [dict get $vias $net_name] {
        lassign $center x y
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= $low && $y <= $high} {
          incr count
        }
      }
      lappend counts $count
      if {$count == 0} {
        incr missing
      }
    }
    puts $report [format "%-44s %-6s %6d %6d" [$inst getName] $face {*}$counts]
  }
}
close $report

if {$macros == 0} {
  error "macro feeds: no macro in [file tail $::env(LAYOUT_DB)]"
}
if {$missing > 0} {
  error "macro feeds: $missing faces and nets of $macros macros have no via to met5, see $::env(FEEDS_REPORT)"
}
puts "macro feeds: both faces of all $macros macros reach met5 on VDD and VSS"
