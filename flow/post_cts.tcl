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

# Spare flops onto the nearest ungated leaf
# The tree is built without the spare flops, which stand two by two apart from
# the logic. Given to the tree builder they took 17 to 33 leaves of their own
# with their branches, up to 10 mm of clock wire in the crowded band, and the
# tree came later. Each now joins the leaf net of core_clk, reached from clk
# through buffers alone, whose driver stands nearest.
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
set leaves {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list $net {*}[[$iterm getInst] getLocation]]
    }
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq {}} {
    error "no ungated leaf of core_clk for [$inst getName]"
  }
  [$inst findITerm CLK] connect [lindex $best 0]
  incr joined
}
puts "Spares: $joined flops on the nearest of [llength $leaves] ungated core_clk leaves"

# The port budgets count from the tree's mean arrival, so the constraints are
# read again before repair.
source $::env(BLOCK_ROOT)/flow/modes.tcl

repair_timing_helper
detailed_placement
check_placement -verbose
