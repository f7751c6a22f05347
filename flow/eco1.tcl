# ECO 1 on the routed layout of release 1.0
# Adds the cells of eco/netlist.toml (as lists in ECO1_PATCH) to a copy of
# release 1.0's final database. Every start cell stays where it is, the new
# cells take free sites next to the cells they connect to, new flops join
# the scan chain of their clock register, and the nets whose pins changed
# lose their wires. It runs in the flow's own variables (make run) in a
# results folder of its own, and writes the placed design as DEF for the
# route (flow/eco1_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# Extracted wires at each corner
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_[string toupper $corner])
  set spef $::env(RESULTS_DIR)/6_0_start.$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
}
source $::env(BLOCK_ROOT)/flow/modes.tcl
source $::env(BLOCK_ROOT)/flow/layers.tcl
source $::env(BLOCK_ROOT)/flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

source $::env(ECO1_PATCH)
set report [open $::env(REPORTS_DIR)/6_eco1_place.rpt w]

# Cells and net pins before the change
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Fill cells make way for the new cells, and go back where they stay clear.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# New cells and their nets
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master pins clock near
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "ECO1: cannot create $name ($master)"
  }
  foreach {pin net_name} $pins {
    [$inst findITerm $pin] connect [find_net $net_name]
  }
  if {$clock ne ""} {
    set reference [$block findInst $clock]
    if {$reference eq "NULL"} {
      error "ECO1: no clock register $clock"
    }
    dict set clock_of $name $reference
  }
  dict set near_of $name $near
  lappend new_cells $inst
}
foreach entry $eco_reconnects {
  lassign $entry name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_net $net_name]
}

# Each new cell goes next to the cell or pin that it is to stand near, and
# legalization then moves it to the nearest free sites.
foreach inst $new_cells {
  set near [dict get $near_of [$inst getName]]
  if {[lindex $near 0] eq "PIN"} {
    set box [[lindex [[$block findBTerm [lindex $near 1]] getBPins] 0] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} {
      error "ECO1: no cell $near to place [$inst getName] by"
    }
    set location [$anchor getLocation]
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
global_connect

# Clock wires are held in the route, so new cells keep out from under them.
set clock_blockages {}
set handle [open $::env(RESULTS_DIR)/6_0_eco1_clock_boxes.txt]
while {[gets $handle line] >= 0} {
  lassign $line x1 y1 x2 y2
  lappend clock_blockages [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
}
close $handle

# Legalize with every start cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock and scan of the new flops
# A new flop takes the clock leaf of the nearest start flop under the same
# clock root as its clock register, and shifts in ahead of that flop.
proc clock_root {net} {
  global clock_roots
  set name [$net getName]
  if {[info exists clock_roots($name)]} {
    return $clock_roots($name)
  }
  set root $name
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set master [[$driver getInst] getMaster]
    if {[string match "*clkbuf*" [$master getName]] || [string match "*clkinv*" [$master getName]]
        || [string match "*buf_*" [$master getName]]} {
      set input [[[$driver getInst] findITerm A] getNet]
      if {$input ne "NULL"} {
        set root [clock_root $input]
      }
    }
  }
  set clock_roots($name) $root
  return $root
}

foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $clock_of $name]} {
    continue
  }
  set root [clock_root [[[dict get $clock_of $name] findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set nearest ""
  set best 1e18
  foreach other [$block getInsts] {
    if {![dict exists $start_cells [$other getName]]} {
      continue
    }
    set clock_pin [$other findITerm CLK]
    set scan_pin [$other findITerm SCD]
    if {$clock_pin eq "NULL" || $scan_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$distance < $best && [clock_root [$clock_pin getNet]] eq $root} {
      set best $distance
      set nearest $other
    }
  }
  if {$nearest eq ""} {
    error "ECO1: no flop under clock root $root for $name"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set scan_in [[$nearest findITerm SCD] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$nearest findITerm SCE] getNet]
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts $report "clock and scan: $name on [[[$nearest findITerm CLK] getNet] getName], shifts into [$nearest getName] from [$scan_in getName], [expr {$best / 1000.0}] um away"
}

# Slew and load of the new nets
# The cells placed so far stay where they are, and only the repair's own
# cells are legalized after it.
set placed_cells {}
foreach inst [$block getInsts] {
  dict set placed_cells [$inst getName] 1
}
# The start nets are estimated too while the repair runs, then take their
# extracted wires back for the hold repair. Start cells keep their sizes,
# and start nets whose pins are unchanged are left alone.
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    $net setDoNotTouch 1
  }
}
repair_design -slew_margin 40 -cap_margin 40
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.$corner.spef
}

# Hold repair on the new paths
# Only ends that miss are padded: the start layout met timing on extracted
# wires, which need no margin for estimates. A margin just under zero keeps
# the repair from padding start paths that meet hold narrowly.
repair_timing -hold -hold_margin -0.001 -setup_margin 0.0
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}

# Wires of the nets whose pins changed or moved
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $name
}
set added 0
set boxes [open $::env(RESULTS_DIR)/6_0_eco1_boxes.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    incr added
    puts $report "cell: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
    set box [$inst getBBox]
    puts $boxes "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $boxes
puts "ECO1: $added new cells, [llength $rerouted] nets to route again"
puts $report "route: [llength $rerouted] nets: $rerouted"
close $report

# The route runs in a design of its own, in which every other net is held.
set handle [open $::env(RESULTS_DIR)/6_0_eco1_nets.txt w]
puts $handle [join $rerouted "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/6_0_eco1_cells.txt w]
puts $handle [join [dict keys $start_cells] "\n"]
close $handle
set handle [open $::env(RESULTS_DIR)/6_0_eco1_fillers.txt w]
foreach filler $fillers {
  puts $handle $filler
}
close $handle
write_def $::env(RESULTS_DIR)/6_0_eco1_placed.def
write_db $::env(RESULTS_DIR)/6_0_eco1_placed.odb
