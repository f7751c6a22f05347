# Clock trees of core_clk and reg_clk
# core_clk runs through the lane and memory clock gates to the registers and
# to the SRAM clock pins. reg_clk reaches the register port through the test
# clock mux, whose other input takes core_clk in test mode.

source $::env(BLOCK_ROOT)/flow/padding.tcl
source $::env(BLOCK_ROOT)/flow/clock_plan.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# Logic band between the macro rows
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_low [$core yMin]
set band_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
}

# Clock cells: the clock gates and the test clock mux on reg_clk
set clock_cells {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}
foreach iterm [[[$block findBTerm reg_clk] getNet] getITerms] {
  lappend clock_cells [$iterm getInst]
}

# Test clock mux at full strength
# The mux drives the register port's subtree. At its RTL size the tree
# builder gave that subtree a root buffer of its own in some layouts, a level
# of 0.45 ns at ss that left reg_clk 6 to 13% late of release 1.1, and the
# trim can only add delay. Repair sized the mux up to mux2_8 afterwards in
# every layout, so it gets that size before the tree is built.
foreach inst $clock_cells {
  if {[string match *__mux2_* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  }
}

# SRAM clock gates at full strength
# A memory's gate drives the branches to both clock pins of its SRAM, and
# takes the strongest gate. Sized up behind the tree, one was legalized
# 160 um from its place and its leaf net went far over the slew limit, so
# the size is set here, where the gate's place is still to be planned. The
# tree builder sizes unmarked gates back down.
set sram_gate [[ord::get_db] findMaster $::env(SRAM_CLOCK_GATE)]
if {$sram_gate eq "NULL"} {
  error "no cell $::env(SRAM_CLOCK_GATE) for the SRAM clock gates"
}
set sram_gates 0
foreach inst $clock_cells {
  if {![string match *__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach load [clock_cell_loads $inst] {
    if {[[[$load getInst] getMaster] isBlock]} {
      $inst swapMaster $sram_gate
      $inst setDoNotTouch 1
      incr sram_gates
      break
    }
  }
}
puts "Clock gates of $sram_gates SRAMs sized to $::env(SRAM_CLOCK_GATE)"

# Input queue gates at full strength
# The pixel and coefficient entries' registers stand over the band's west
# end, and their subtrees were among the latest branches of the tree, 1.06
# to 1.66 ns from gate to registers at ss. Started at full strength and
# marked, so that the builder keeps the size, they gave release 3.2's layout
# a tree inside the insertion window. The builder's insertion does not follow
# such a change in any foreseeable way: with the lane gates sized as well it
# came out 10.3% late (run tree-1).
set queue_gates 0
foreach inst $clock_cells {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]] && [string match u_input.* [$inst getName]]} {
    $inst swapMaster $sram_gate
    $inst setDoNotTouch 1
    incr queue_gates
  }
}
puts "Clock gates of $queue_gates input queue entries sized to $::env(SRAM_CLOCK_GATE)"

# Places
# A memory's gate stands at the band edge above the clock pin that lies
# farthest from the band, which is clk1 at the core edge. Its other pin is
# then about as far away along the band, so both branches are alike. Every
# other clock cell stands at the centre of its registers, inside the band.
foreach inst $clock_cells {
  set loads [clock_cell_loads $inst]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set reach -1
  foreach load $loads {
    if {[[[$load getInst] getMaster] isBlock]} {
      lassign [clock_pin_center $load] pin_x pin_y
      set depth [expr {max($band_low - $pin_y, $pin_y - $band_high)}]
      if {$depth > $reach} {
        set reach $depth
        set x $pin_x
        set y [expr {$pin_y < $band_low ? $band_low : $band_high - $height}]
      }
    }
  }
  if {$reach < 0} {
    set x 0
    set y 0
    foreach load $loads {
      lassign [clock_pin_center $load] pin_x pin_y
      set x [expr {$x + $pin_x / double([llength $loads])}]
      set y [expr {$y + $pin_y / double([llength $loads])}]
    }
    set y [expr {min(max($y, $band_low), $band_high - $height)}]
  }
  set x [expr {min(max($x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set target([$inst getName]) [list $x $y]
}

# Legal sites near the planned places
detailed_placement
foreach inst $clock_cells {
  lassign $target([$inst getName]) x y
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Clock cell %s %s at %.1f %.1f, %.1f um from its planned place, %d loads" \
    [$inst getName] [[$inst getMaster] getName] [expr {$placed_x / double($dbu)}] \
    [expr {$placed_y / double($dbu)}] [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}] \
    [llength [clock_cell_loads $inst]]]
}

# The spare flops join the finished tree (flow/post_cts.tcl).
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] disconnect
  }
}

# Tree builder
# Every clock net gets the builder's non-default rule of double width and
# spacing. On one placement the routed core_clk tree then came 0.15 ns
# earlier at ss than on plain wires (3.666 against 3.814 ns), and the trim
# after routing can only add delay to it.
set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -apply_ndr full \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
