# Timing repair behind the built tree

source $::env(BLOCK_ROOT)/flow/clock_plan.tcl
set block [ord::get_db_block]

# SRAM clock branches
# An SRAM's clock pins lie on its edges, over 100 um from the nearest row, so
# each leaf buffer drives a long wire. At drive 4 that pin's slew came within
# 3 ps of sign-off's limit at the typical corner. The tree also leaves these
# pins up to 0.4 ns behind their read data registers. Every buffer from the
# memory's clock gate to its pins gets the strongest approved clock buffer,
# which with the gate's own size (flow/cts.tcl) brings the pins about 0.1 ns
# earlier.
set branch_buffers {}
foreach macro [get_cells -hierarchical * -filter "is_memory"] {
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    while 1 {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set master [get_property $cell ref_name]
      if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        dict set branch_buffers [get_full_name $cell] [$block findInst [get_full_name $cell]]
        set pin [get_pins -of_objects $cell -filter "direction == input"]
      } elseif {[string match *__sdlclkp_* $master] && $master ne $::env(SRAM_CLOCK_GATE)} {
        error "SRAM clock gate [get_full_name $cell] is $master, not $::env(SRAM_CLOCK_GATE)"
      } else {
        break
      }
    }
  }
}

# Register port's clock
# The test clock mux drives the register port's leaves itself, as it is
# sized for. A buffer that the tree builder puts alone behind it adds a level
# of about 0.45 ns at ss to reg_clk's 88 registers, which the trim, adding
# delay only, cannot take back (run base3-1).
set mux [$block findInst u_reg_clock.u_cell]
set mux_net [[$mux findITerm X] getNet]
set mux_loads {}
foreach iterm [$mux_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend mux_loads $iterm
  }
}
if {[llength $mux_loads] == 1 && [string match *__clkbuf_* [[[[lindex $mux_loads 0] getInst] getMaster] getName]]} {
  set lone [[lindex $mux_loads 0] getInst]
  set lone_net [[$lone findITerm X] getNet]
  foreach iterm [$lone_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $mux_net
    }
  }
  puts "Clock: u_reg_clock drives its leaves, [$lone getName] taken out"
  odb::dbInst_destroy $lone
  odb::dbNet_destroy $lone_net
}

# Every clock cell keeps the place that it has now, or is given here. The
# cells are FIRM, so each later legalization moves logic aside and never
# a clock cell.
set tree_cells [clock_network_cells]
foreach inst $tree_cells {
  if {![dict exists $branch_buffers [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
clock_site_map

set buffer_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set shifted 0
dict for {name inst} $branch_buffers {
  lassign [$inst getLocation] x y
  $inst swapMaster $buffer_master
  set distance [clock_cell_settle $inst $x $y]
  if {$distance > 0} {
    puts [format "Clock cell %s on %s, %.2f um from its place" $name $::env(CTS_ROOT_BUF) \
      [expr {$distance / double([$block getDefUnits])}]]
    incr shifted
  }
}
puts "SRAM branches: [dict size $branch_buffers] buffers on $::env(CTS_ROOT_BUF), $shifted of them off their place"

# The test clock mux at full strength, which repair may have changed
set mux_master [[ord::get_db] findMaster [lindex $::env(CLOCK_MUX_CELLS) 0]]
if {[$mux getMaster] ne $mux_master} {
  lassign [$mux getLocation] x y
  $mux swapMaster $mux_master
  clock_cell_settle $mux $x $y
  puts "Clock: u_reg_clock back on [$mux_master getName]"
}


# Spare flops on leaves of their own
# The tree is built without the spare flops, which stand two by two apart from
# the logic. Given to the tree builder they took 17 to 33 leaves of their own
# with their branches, up to 10 mm of clock wire in the crowded band, and the
# tree came 0.1 to 0.5 ns later. Joined to existing leaves near them, they
# put 81 to 200 registers over the clock slew limit at tt, since the builder
# leaves each leaf close to it. Each group's two flops now get a leaf buffer
# of their own, fed from a net that drives ungated leaves (a net reached from
# clk through buffers alone), so they stand as deep in the tree as their
# neighbours. The buffer stands beside the pin of such a net that lies
# nearest to the group, and its own net takes the way to the flops. Placed
# at the flops, the buffers lengthened their feed nets by up to 180 um, and
# one of these came to 0.81 ns of slew once routed, against the limit of 0.5.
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
set feed_nets {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [[[$iterm getInst] findITerm A] getNet]
      if {$parent ne "NULL"} {
        dict set feed_nets $parent 1
      }
    }
  }
}
set feed_pins {}
foreach net [dict keys $feed_nets] {
  foreach iterm [$net getITerms] {
    lappend feed_pins [list $net {*}[clock_pin_center $iterm]]
  }
}

set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+_\d+)_} [$inst getName] - group] && [[$inst getMaster] isSequential]} {
    dict lappend groups $group $inst
  }
}
set leaf_master [[ord::get_db] findMaster $::env(SPARE_LEAF_BUFFER)]
set spare_buffers {}
dict for {group flops} $groups {
  set x 0
  set y 0
  foreach flop $flops {
    lassign [$flop getLocation] flop_x flop_y
    set x [expr {$x + $flop_x / [llength $flops]}]
    set y [expr {$y + $flop_y / [llength $flops]}]
  }
  set best {}
  foreach pin $feed_pins {
    lassign $pin net pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 3]} {
      set best [list $net $pin_x $pin_y $distance]
    }
  }
  if {$best eq {}} {
    error "no ungated leaf of core_clk for $group"
  }
  lassign $best feed pin_x pin_y
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_$group]
  clock_cell_settle $buffer $pin_x $pin_y
  set net [odb::dbNet_create $block clknet_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  foreach flop $flops {
    [$flop findITerm CLK] connect $net
  }
  lappend spare_buffers $buffer
  puts [format "Spare leaf clkbuf_%s on %s at %.1f %.1f, %.1f um from its flops" $group [$feed getName] \
    {*}[lmap value [$buffer getLocation] {expr {$value / double([$block getDefUnits])}}] \
    [expr {[lindex $best 3] / double([$block getDefUnits])}]]
}
global_connect
puts "Spares: [dict size $groups] groups' flops on leaves of their own"

# Slew of the feed and spare leaf nets
# A net over SPARE_FEED_SLEW on estimated wires gets the strongest clock
# buffer as its driver, at the driver's origin.
set strongest [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)]
set_propagated_clock [all_clocks]
while 1 {
  estimate_parasitics -placement
  set worst {}
  set nets {}
  foreach buffer $spare_buffers {
    lappend nets [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
  }
  foreach net [lsort -unique $nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max_rise]
        if {$slew > $::env(SPARE_FEED_SLEW) && ($worst eq {} || $slew > [lindex $worst 1])} {
          set worst [list $net $slew]
        }
      }
    }
  }
  if {$worst eq {}} {
    break
  }
  lassign $worst net slew
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[$driver getMaster] eq $strongest} {
    error [format "net %s at %.3f ns of slew, over %s, with its driver %s at full strength" \
      [$net getName] $slew $::env(SPARE_FEED_SLEW) [$driver getName]]
  }
  puts [format "Net %s at %.3f ns: driver %s from %s to %s" [$net getName] $slew [$driver getName] \
    [[$driver getMaster] getName] $::env(CTS_ROOT_BUF)]
  lassign [$driver getLocation] x y
  $driver swapMaster $strongest
  clock_cell_settle $driver $x $y
}

source $::env(BLOCK_ROOT)/flow/take_tap.tcl

# Logic aside, and the places of the clock cells on record
detailed_placement
set tree_cells [clock_network_cells]
set loose 0
foreach inst $tree_cells {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    puts "Clock cell [$inst getName] is [$inst getPlacementStatus], not FIRM"
    incr loose
  }
}
if {$loose > 0} {
  error "$loose clock cells are not held in place"
}
check_placement -verbose
clock_cells_write $::env(RESULTS_DIR)/4_cts_clock_cells.txt $tree_cells
puts "Clock cells: [llength $tree_cells] held in place, listed in 4_cts_clock_cells.txt"

# The memory branches keep their sizes through repair, as their gates do.
# With every clock cell marked, repair rebuilt more than twice the logic and
# the overflow of global routing went from about 1,000 to 3,600.
dict for {name inst} $branch_buffers {
  $inst setDoNotTouch 1
}

# Input ports keep their buffers
# Repair rebuilt the logic behind an input's buffer into the port's own net
# (coef_valid, reg_addr[0]), and every data input must meet a buffer or an
# inverter first, so those cells are marked against repair.
set port_cells 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|inv|clkinv)_} [[[$iterm getInst] getMaster] getName]]} {
      [$iterm getInst] setDoNotTouch 1
      incr port_cells
    }
  }
}
puts "Ports: $port_cells buffers and inverters on input nets marked against repair"

# The port budgets count from the tree's mean arrival, so the constraints are
# read again before repair.
source $::env(BLOCK_ROOT)/flow/modes.tcl

# This is the last repair before routing, since the repair on global routes
# is left out, so it keeps a margin for the wires to come.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_SETUP_SLACK_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
