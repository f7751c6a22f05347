# Timing repair on extracted wires of the routed block
# Repairs the setup and hold that are left, in both modes at both corners,
# and routes again only the nets that changed. Sourced after detailed routing
# in the flow and by the timing ECO stage (flow/eco.tcl).

set block [ord::get_db_block]

# Extracted wires at each corner
global extracted_spef
set extracted_spef {}
foreach corner $::env(CORNERS) {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_[string toupper $corner])
  set spef $::env(RESULTS_DIR)/5_route.$corner.spef
  write_spef $spef
  read_spef -corner $corner $spef
  dict set extracted_spef $corner $spef
}
source $::env(BLOCK_ROOT)/flow/modes.tcl
source $::env(BLOCK_ROOT)/flow/layers.tcl
source $::env(BLOCK_ROOT)/flow/padding.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Cells and net pins before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
  }
  return [lsort $pins]
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# The flow's hold margin covers the step from estimated to extracted wires.
# Here the wires are extracted already, so only the smaller margin of the
# ECO is kept, and a met hold end gets no padding.
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_SLACK_MARGIN)

remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_OPT_CONFIG_ARGS)]} {
  set_opt_config {*}$::env(ECO_OPT_CONFIG_ARGS)
}
repair_timing_helper

# Only new and resized cells move in legalization.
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

# Wires of the nets whose pins changed or moved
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
puts "ECO: $added new cells, $rerouted nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
