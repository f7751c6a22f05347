# Timing repair behind the built tree

# SRAM clock branches
# An SRAM's clock pins lie on its edges, over 100 um from the nearest row, so
# each leaf buffer drives a long wire. At drive 4 that pin's slew came within
# 3 ps of sign-off's limit at the typical corner. The tree also leaves these
# pins up to 0.4 ns behind their read data registers. Every buffer from the
# memory's clock gate to its pins gets the strongest approved clock buffer and
# the gate the strongest gate, which brings the pins about 0.1 ns earlier.
# They keep these cells through repair.
set branch_cells {}
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    while 1 {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        dict set branch_cells [get_full_name $cell] [list $cell $::env(CTS_ROOT_BUF)]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      } else {
        if {[string match *__sdlclkp_* [get_property $cell ref_name]]} {
          dict set branch_cells [get_full_name $cell] [list $cell $::env(SRAM_CLOCK_GATE)]
        }
        break
      }
    }
  }
}
foreach {cell master} [concat {*}[dict values $branch_cells]] {
  replace_cell $cell $master
  set_dont_touch $cell
}

# Spare flops on leaves of their own
# The tree is built without the spare flops, which stand two by two apart from
# the logic. Given to the tree builder they took 17 to 33 leaves of their own
# with their branches, up to 10 mm of clock wire in the crowded band, and the
# tree came 0.1 to 0.5 ns later. Joined to existing leaves near them, they
# put 81 to 200 registers over the clock slew limit at tt, since the builder
# leaves each leaf close to it. Each group's two flops now get a leaf buffer
# of their own, fed from the net that drives the ungated leaf (a net reached
# from clk through buffers alone) with the register nearest to them, so they
# stand as deep in the tree as their neighbours.
set block [ord::get_db_block]
set leaf_nets {}
set nets [list [[$block findBTerm clk] getNet]]
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match *__clkbuf_* [$master getName]]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaf_nets $net
    }
  }
  set nets $next
}
set sinks {}
foreach net $leaf_nets {
  set parent {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
    }
  }
  if {$parent eq {} || $parent eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $parent {*}[[$iterm getInst] getLocation]]
    }
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] - group] && [[$inst getMaster] isSequential]} {
    dict lappend groups $group $inst
  }
}
set leaf_master [[ord::get_db] findMaster $::env(SPARE_LEAF_BUFFER)]
dict for {group flops} $groups {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }
  set best {}
  foreach sink $sinks {
    lassign $sink parent sink_x sink_y
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $parent $distance]
    }
  }
  if {$best eq {}} {
    error "no ungated leaf of core_clk for $group"
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_$group]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [lindex $best 0]
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
}
global_connect
puts "Spares: [dict size $groups] groups' flops on leaves of their own"

# The port budgets count from the tree's mean arrival, so the constraints are
# read again before repair.
source $::env(BLOCK_ROOT)/flow/modes.tcl

# This is the last repair before routing, since the repair on global routes
# is left out, so it keeps a margin for the wires to come.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
