# Timing repair on extracted wires of the routed block
# Repairs the setup and hold that are left, in both modes at both corners,
# and routes again only the nets that changed. Sourced after detailed routing
# in the flow and by the timing ECO stage (flow/eco.tcl).

set block [ord::get_db_block]

# Extracted wires at each corner
proc eco_extract {} {
  global extracted_spef
  set extracted_spef {}
  foreach corner $::env(CORNERS) {
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_[string toupper $corner])
    set spef $::env(RESULTS_DIR)/5_route.$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
    dict set extracted_spef $corner $spef
  }
}

eco_extract
set ::coef_input_margin $::env(ECO_COEF_INPUT_MARGIN)
set ::out_ready_margin $::env(ECO_OUT_READY_MARGIN)
source $::env(BLOCK_ROOT)/flow/modes.tcl
source $::env(BLOCK_ROOT)/flow/layers.tcl
source $::env(BLOCK_ROOT)/flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Cells and net pins before a repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}

proc eco_snapshot {} {
  set masters {}
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return [list $masters $pins]
}

# Legalizes the new and resized cells alone, and routes again the nets whose
# pins changed or moved since the snapshot
proc eco_route_changes {snapshot label} {
  lassign $snapshot masters pins_before
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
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
    incr rerouted
  }
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} {
      incr added
    }
  }
  puts "ECO: $label, $added new cells, $rerouted nets to route again"

  global_route -end_incremental
  if {$rerouted > 0} {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
  }
}

# The flow's hold margin covers the step from estimated to extracted wires.
# Here the wires are extracted already, so only the smaller margin of the
# ECO is kept, and a met hold end gets no padding.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)

remove_fillers
if {[info exists ::env(ECO_OPT_CONFIG_ARGS)]} {
  set_opt_config {*}$::env(ECO_OPT_CONFIG_ARGS)
}

# The router's own repair of a routed block, where the tool configuration
# names one, else repair on the extracted wires and incremental routing
if {[info exists ::env(ROUTED_REPAIR_TCL)] && $::env(ROUTED_REPAIR_TCL) ne ""} {
  source $::env(ROUTED_REPAIR_TCL)
} else {
  set snapshot [eco_snapshot]
  global_route -start_incremental
  repair_timing_helper
  eco_route_changes $snapshot "timing"
}
eco_extract
source $::env(BLOCK_ROOT)/flow/modes.tcl

# Clock nets over the slew limit
# Every clock cell is held where the tree left it, and none is added here.
# A clock buffer beside a gate once mended the slew of a gate that had been
# legalized 160 um from its place, so a clock pin over the limit now stops
# the flow, since its cause lies in the tree.
set slew_limit $::env(CLOCK_NET_SLEW_LIMIT)
set over {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set slew [get_property [get_pins $name] slew_max_rise]
      if {$slew > $slew_limit} {
        lappend over [format "%s %.3f ns" $name $slew]
      }
    }
  }
}
if {$over ne {}} {
  puts "Clock pins over the slew limit of $slew_limit ns:\n  [join $over "\n  "]"
  error "[llength $over] clock pins over the slew limit after the timing repair"
}
puts "ECO: no clock pin over the slew limit of $slew_limit ns"

# Hold after the repairs
set snapshot [eco_snapshot]
global_route -start_incremental
repair_timing_helper -hold
eco_route_changes $snapshot "hold"

# Design rules after the hold repair
# As after the repairs on global routes, hold buffers can sit behind long
# nets: one drove a port buffer's input at 0.97 ns of slew against 0.5.
eco_extract
source $::env(BLOCK_ROOT)/flow/modes.tcl
set snapshot [eco_snapshot]
global_route -start_incremental
# scan_en and test_mode are constant in both modes, so no repair looks at
# their nets, and after detailed routing the SCE pin of an SRAM clock gate
# came to 0.76 ns of slew against 0.5. As on the global routes, their case
# analysis is lifted for a design rule repair on the extracted wires.
set held [get_ports {scan_en test_mode}]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis $held
}
set_mode func
repair_design
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value $held
}
set_mode func
eco_route_changes $snapshot "design rules"

