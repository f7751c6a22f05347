# Clock insertion trim on the routed block
# The chip balances its own tree to release 1.1's insertion delay, and the
# tree builder lands the grade's trees off it by amounts that move with every
# change of placement. A clock cell between the clk port and the tree's root
# delays every core_clk sink alike, and the size of the test clock mux or of
# the buffer at the reg_clk port every reg_clk sink, so paths between
# registers keep their slack and the port budgets, which count from the mean
# arrival, move with them. Both go in after routing, as an ECO of a cell or two and their nets,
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

# Late arrival at a pin, or the mean over a clock's register clock pins
proc clock_trim_arrival {pin} {
  if {[llength $pin] == 2 && [lindex $pin 0] eq "clock"} {
    set pins [all_registers -clock [lindex $pin 1] -clock_pins]
    set sum 0.0
    foreach register $pins {
      set sum [expr {$sum + [get_property $register arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
  }
  return [get_property $pin arrival_max_rise]
}

# Tries each candidate on a cell, a master with a place or none, and keeps
# the one whose mean comes nearest to the target. The arrival is read at the
# pin behind the cell.
proc clock_trim_choose {clock inst pin before start target candidates {parasitics estimated}} {
  set original [[$inst getMaster] getName]
  set original_place [$inst getLocation]
  set best {}
  foreach candidate $candidates {
    lassign $candidate master x y
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$x ne {}} {
      $inst setLocation $x $y
    }
    if {$parasitics eq "estimated"} {
      estimate_parasitics -placement
    }
    set added [expr {[clock_trim_arrival $pin] - $before}]
    set mean [expr {$start + $::clock_trim_early * $added}]
    puts [format "Clock trim: %s %s at %s moves the late arrival by %+.3f ns, mean %.3f ns" \
      $clock $master [$inst getLocation] $added $mean]
    if {$best eq {} || abs($mean - $target) < abs([lindex $best 1] - $target)} {
      set best [list $candidate $mean]
    }
  }
  lassign $best candidate mean
  if {abs($mean - $target) >= abs($start - $target)} {
    puts [format "Clock trim: %s keeps none, the nearest candidate (%.3f ns) is farther than %.3f ns" \
      $clock $mean $start]
    $inst swapMaster [[ord::get_db] findMaster $original]
    $inst setLocation {*}$original_place
    return {}
  }
  lassign $candidate master x y
  $inst swapMaster [[ord::get_db] findMaster $master]
  if {$x ne {}} {
    $inst setLocation $x $y
  }
  puts [format "Clock trim: %s keeps %s at %s, mean about %.3f ns (%+.2f%% from release 1.1)" \
    $clock $master [$inst getLocation] $mean [expr {100.0 * ($mean - $target) / $target}]]
  return $inst
}

# Takes an inserted cell out again, its loads back on its input net
proc clock_trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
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
  set kept [clock_trim_choose core_clk $delay $root_pin $before $start $target $candidates]
  if {$kept eq {}} {
    set net [clock_trim_remove $delay]
    lappend changed $root
  } else {
    lappend changed $kept
  }
}

# reg_clk: the size of the test clock mux, then of the buffer at the port
# The mux goes into the tree at full strength, so that the tree builder puts
# no level of its own behind it, and that left reg_clk 5 to 6% early. Its
# size sets the delay into the register port's subtree, and a size alone
# changes no wire, so each candidate is timed on the extracted wires as they
# stand, by the mean arrival at the port's registers. Cells of another place on the 300 um from the port to the mux, timed
# on estimated wires, had read up to 0.28 ns off once routed on clock wires of
# double width.
set start [dict get $starts reg_clk]
set target [dict get $targets reg_clk]
puts [format "Clock trim: reg_clk mean %.3f ns at ss, release 1.1 %.3f ns" $start $target]
set port_buffer [clock_port_load reg_clk]
if {[[$port_buffer getMaster] getName] ni $::env(CLOCK_PORT_BUFFERS)} {
  error "clock trim: reg_clk drives [[$port_buffer getMaster] getName], not one of the port buffers"
}
if {abs($start - $target) > $target * $tolerance / 3} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_SLOW)
  write_spef $::clock_trim_dir/trim.spef
  read_spef -corner slow $::clock_trim_dir/trim.spef
  set mux [$block findInst [get_full_name [get_cells -of_objects [clock_next_pin $port_buffer]]]]
  set registers {clock reg_clk}
  foreach {inst masters} [list $mux $::env(CLOCK_MUX_CELLS) $port_buffer $::env(CLOCK_PORT_BUFFERS)] {
    if {abs($start - $target) <= $target * $tolerance / 3} {
      break
    }
    set before [clock_trim_arrival $registers]
    set candidates [lmap master $masters {list $master {} {}}]
    set kept [clock_trim_choose reg_clk $inst $registers $before $start $target $candidates extracted]
    if {$kept ne {}} {
      lappend changed $kept
      set start [expr {$start + $::clock_trim_early * ([clock_trim_arrival $registers] - $before)}]
    }
  }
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
