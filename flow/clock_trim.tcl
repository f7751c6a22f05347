# Clock insertion trim on the routed block
# The chip balances its own tree to release 1.1's insertion delay, and the
# tree builder lands the grade's trees off it by amounts that move with every
# change of placement. A clock cell between the clk port and the tree's root
# delays every core_clk sink alike, and the size of the buffer at the reg_clk
# port moves every reg_clk sink alike, so paths between registers keep their
# slack and the port budgets, which count from the mean arrival, move with
# them. Both go in after routing, as an ECO of a cell or two and their nets,
# because the repairs before routing react to any change of the tree.
#
# The cells are chosen by measurement. The routed block is written out and
# timed by the clock report at the slow corner in a session of its own, which
# gives each clock's mean insertion as it stands. Each candidate cell is then
# put in place in turn, and the late arrival that it adds or takes away at
# the next cell of the tree, on estimated wires and scaled to the mean of the
# early and late derates, moves that mean. The candidate nearest to release
# 1.1's mean is kept, and the clock report reads the final layout again.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_trim_dir $::env(RESULTS_DIR)/clock_trim
file delete -force $::clock_trim_dir
file mkdir $::clock_trim_dir

# Release 1.1's means at the slow corner
set targets {}
set reference [open $::env(CLOCK_REFERENCE)]
foreach line [split [read $reference] "\n"] {
  if {[llength $line] == 4 && [lrange $line 0 1] eq {func slow}} {
    dict set targets [lindex $line 2] [lindex $line 3]
  }
}
close $reference
foreach clock {core_clk reg_clk} {
  if {![dict exists $targets $clock]} {
    error "clock trim: no slow $clock mean in $::env(CLOCK_REFERENCE)"
  }
}

# Mean insertion of each clock at the slow corner, from the clock report
set trim_dir $::clock_trim_dir
set db $trim_dir/start.odb
write_db $db
exec env MODE=func CORNER=slow PARASITICS=extraction LAYOUT_DB=$db \
  SPEF=$trim_dir/start.spef CLOCK_REPORT=$trim_dir/start.rpt CLOCK_REFERENCE=none \
  CLOCK_MEANS=$trim_dir/start.means SLOW_LIB=[lindex $::env(SLOW_LIB_FILES) 0] \
  FAST_LIB=[lindex $::env(FAST_LIB_FILES) 0] SRAM_LIB=$::env(ADDITIONAL_LIBS) PDK_ROOT=$::env(PDK_ROOT) \
  $::env(OPENROAD_EXE) -exit $::env(BLOCK_ROOT)/scripts/clock_report.tcl >& $trim_dir/start.log
file delete $db $trim_dir/start.spef
set starts {}
set means [open $trim_dir/start.means]
foreach line [split [read $means] "\n"] {
  if {[llength $line] == 4 && [lrange $line 0 1] eq {func slow}} {
    dict set starts [lindex $line 2] [lindex $line 3]
  }
}
close $means

set tolerance [expr {$::env(CLOCK_INSERTION_TOLERANCE) / 100.0}]
set ::clock_trim_early [expr {0.5 * (1.0 + 0.95 / 1.05)}]
set_propagated_clock [all_clocks]
global_route -start_incremental

# Only new and changed cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The single cell that a clock port drives, antenna diodes aside
proc clock_port_load {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "clock trim: $port drives [llength $loads] pins, expected one"
  }
  return [[lindex $loads 0] getInst]
}

# Input pin of the first cell behind a cell's output
proc clock_next_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set load [lindex [[$iterm getNet] getITerms] 0]
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && ![string match *__diode_* [[[$other getInst] getMaster] getName]]} {
          set load $other
        }
      }
      return [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
    }
  }
  error "clock trim: [$inst getName] has no output"
}

# Tries each candidate on a cell, a master with a place or none, and keeps
# the one whose mean comes nearest to the target. The arrival is read at the
# pin behind the cell.
proc clock_trim_choose {clock inst pin before start target candidates} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate master x y
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$x ne {}} {
      $inst setLocation $x $y
    }
    estimate_parasitics -placement
    set added [expr {[get_property $pin arrival_max_rise] - $before}]
    set mean [expr {$start + $::clock_trim_early * $added}]
    puts [format "Clock trim: %s %s at %s moves the late arrival by %+.3f ns, mean %.3f ns" \
      $clock $master [$inst getLocation] $added $mean]
    if {$best eq {} || abs($mean - $target) < abs([lindex $best 1] - $target)} {
      set best [list $candidate $mean]
    }
  }
  lassign $best candidate mean
  lassign $candidate master x y
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$x ne {}} {
    $inst setLocation $x $y
  }
  puts [format "Clock trim: %s keeps %s at %s, mean about %.3f ns (%+.2f%% from release 1.1)" \
    $clock $master [$inst getLocation] $mean [expr {100.0 * ($mean - $target) / $target}]]
  return $inst
}

set changed {}

# core_clk: a cell ahead of the root, when the tree is early by more than a
# third of the tolerance
set start [dict get $starts core_clk]
set target [dict get $targets core_clk]
puts [format "Clock trim: core_clk mean %.3f ns at ss, release 1.1 %.3f ns" $start $target]
if {$start < $target * (1 - $tolerance / 3)} {
  set root [clock_port_load clk]
  set root_pin [get_pins -of_objects [get_cells [$root getName]] -filter "direction == input"]
  estimate_parasitics -placement
  set before [get_property $root_pin arrival_max_rise]
  lassign [$root getLocation] root_x root_y
  insert_buffer -net [[[$block findBTerm clk] getNet] getName] \
    -buffer_cell [lindex $::env(CLOCK_ROOT_DELAY_CELLS) 0] \
    -location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]] \
    -buffer_name clock_root_delay -net_name clock_root_delay
  set delay [clock_port_load clk]
  if {[$delay getName] eq [$root getName]} {
    error "clock trim: no cell was inserted ahead of the clock root [$root getName]"
  }
  set candidates {}
  foreach master $::env(CLOCK_ROOT_DELAY_CELLS) {
    lappend candidates [list $master {} {}]
  }
  lappend changed [clock_trim_choose core_clk $delay $root_pin $before $start $target $candidates]
}

# reg_clk: the size and place of the buffer at its port, on the way from the
# port to the next cell, when the mean lies outside a third of the tolerance.
# The port sits at the die's corner, so the place decides how much of the
# wire the chip's own driver takes.
set start [dict get $starts reg_clk]
set target [dict get $targets reg_clk]
puts [format "Clock trim: reg_clk mean %.3f ns at ss, release 1.1 %.3f ns" $start $target]
if {abs($start - $target) > $target * $tolerance / 3} {
  set buffer [clock_port_load reg_clk]
  set master [[$buffer getMaster] getName]
  if {$master ni $::env(CLOCK_PORT_BUFFERS)} {
    error "clock trim: reg_clk drives $master, not one of the port buffers"
  }
  $buffer setPlacementStatus PLACED
  set next_pin [clock_next_pin $buffer]
  estimate_parasitics -placement
  set before [get_property $next_pin arrival_max_rise]
  set core [$block getCoreArea]
  set port_box [[[$block findBTerm reg_clk] getBPins] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set next_inst [$block findInst [get_full_name [get_cells -of_objects $next_pin]]]
  lassign [$next_inst getLocation] next_x next_y
  lassign [$buffer getLocation] here_x here_y
  set candidates {}
  foreach master $::env(CLOCK_PORT_BUFFERS) {
    lappend candidates [list $master $here_x $here_y]
    foreach share {0.0 0.25 0.5 0.75} {
      set x [expr {round($port_x + $share * ($next_x - $port_x))}]
      set y [expr {round($port_y + $share * ($next_y - $port_y))}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
      lappend candidates [list $master $x $y]
    }
  }
  lappend changed [clock_trim_choose reg_clk $buffer $next_pin $before $start $target $candidates]
}

foreach inst $changed {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net of a changed cell is routed again.
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "Clock trim: net [$net getName] routed again"
  }
}
global_route -end_incremental
if {$changed ne {}} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_clock_trim_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)
}
