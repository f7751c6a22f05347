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
# timed by the clock report at ss, tt and ff, each in a session of its own,
# which gives each clock's mean insertion as it stands. The clock report's
# window runs at each corner from CLOCK_INSERTION_EARLY percent below release
# 1.1's mean to CLOCK_INSERTION_LATE percent above it, and the trim aims at
# the middle of the three windows' overlap (flow/clock_trim_rules.tcl). Each
# candidate cell is put in place in turn, and the late arrival that it adds
# or takes away at the next cell of the tree, scaled to the mean of the early
# and late derates, moves the mean at ss. Only a candidate that lands inside
# the overlap in a step of at most a third of it is kept. Once its nets are
# routed again the three corners are timed again, and a kept cell that lands
# outside at any corner, or whose step on the routed wires exceeds the bound,
# stops the flow.

source $::env(BLOCK_ROOT)/flow/clock_plan.tcl
source $::env(BLOCK_ROOT)/flow/clock_trim_rules.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_trim_dir $::env(RESULTS_DIR)/clock_trim
file delete -force $::clock_trim_dir
file mkdir $::clock_trim_dir

# Release 1.1's means
set corners {slow typical fast}
set targets {}
set reference [open $::env(CLOCK_REFERENCE)]
foreach line [split [read $reference] "\n"] {
  if {[llength $line] == 4 && [lindex $line 0] eq "func" && [lindex $line 1] in $corners} {
    dict set targets [lindex $line 2] [lindex $line 1] [lindex $line 3]
  }
}
close $reference
foreach clock {core_clk reg_clk} {
  foreach corner $corners {
    if {![dict exists $targets $clock $corner]} {
      error "clock trim: no $corner $clock mean in $::env(CLOCK_REFERENCE)"
    }
  }
}

# Mean insertion of each clock at each corner, from the clock report
proc clock_trim_measure {name} {
  set db $::clock_trim_dir/$name.odb
  write_db $db
  set means {}
  foreach corner {slow typical fast} {
    set stem $::clock_trim_dir/${name}_$corner
    exec env MODE=func CORNER=$corner PARASITICS=extraction LAYOUT_DB=$db \
      SPEF=$stem.spef CLOCK_REPORT=$stem.rpt CLOCK_REFERENCE=none \
      CLOCK_MEANS=$stem.means SLOW_LIB=[lindex $::env(SLOW_LIB_FILES) 0] \
      TYPICAL_LIB=[string map {ss_100C_1v60 tt_025C_1v80} [lindex $::env(SLOW_LIB_FILES) 0]] \
      FAST_LIB=[lindex $::env(FAST_LIB_FILES) 0] SRAM_LIB=$::env(ADDITIONAL_LIBS) PDK_ROOT=$::env(PDK_ROOT) \
      $::env(OPENROAD_EXE) -exit $::env(BLOCK_ROOT)/scripts/clock_report.tcl >& $stem.log
    file delete $stem.spef
    set file [open $stem.means]
    foreach line [split [read $file] "\n"] {
      if {[llength $line] == 4 && [lrange $line 0 1] eq [list func $corner]} {
        dict set means [lindex $line 2] $corner [lindex $line 3]
      }
    }
    close $file
  }
  file delete $db
  foreach clock {core_clk reg_clk} {
    foreach corner {slow typical fast} {
      if {![dict exists $means $clock $corner]} {
        error "clock trim: the clock report gave no $corner mean of $clock ($::clock_trim_dir/${name}_$corner.log)"
      }
    }
    puts [format "Clock trim: %s %s at ss, tt and ff: %.3f, %.3f and %.3f ns" $name $clock \
      {*}[lmap corner {slow typical fast} {dict get $means $clock $corner}]]
  }
  return $means
}

set measured [clock_trim_measure start]
set ::clock_trim_measured $measured
set ::clock_trim_targets $targets
set starts {}
foreach clock {core_clk reg_clk} {
  dict set starts $clock [dict get $measured $clock slow]
}

# Window of each clock at ss: the overlap of the three corners' windows, its
# middle as the aim and a third of it as the largest step. A clock is
# trimmed only where its mean lies off the aim by more than one step.
proc clock_trim_window {clock} {
  set overlap [clock_trim_overlap [dict get $::clock_trim_measured $clock] [dict get $::clock_trim_targets $clock] \
    $::env(CLOCK_INSERTION_EARLY) $::env(CLOCK_INSERTION_LATE)]
  if {$overlap eq {}} {
    puts "Clock trim: $clock's windows at ss, tt and ff do not overlap, so no trim can bring it inside"
    return {}
  }
  dict set overlap target [dict get $::clock_trim_targets $clock slow]
  dict set overlap reach [dict get $overlap step]
  return $overlap
}

set ::clock_trim_early [expr {0.5 * (1.0 + 0.95 / 1.05)}]
set_propagated_clock [all_clocks]
clock_site_map
global_route -start_incremental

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

# Tries each master on a cell and keeps the one whose mean lands inside the
# window nearest to its middle, in a step of at most the window's bound, if
# that comes nearer than the start. The arrival is read at the pin behind the
# cell. The cells of the tree are marked against repair, and the mark stays.
proc clock_trim_choose {clock inst pin before start window masters {parasitics estimated}} {
  set aim [dict get $window aim]
  set original [[$inst getMaster] getName]
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best {}
  foreach master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
    if {$parasitics eq "estimated"} {
      estimate_parasitics -placement
    }
    set added [expr {[clock_trim_arrival $pin] - $before}]
    set mean [expr {$start + $::clock_trim_early * $added}]
    set inside [expr {$mean >= [dict get $window low] && $mean <= [dict get $window high]}]
    set step [expr {abs($mean - $start)}]
    set note [expr {$inside ? "" : ", outside the window"}]
    if {$inside && $step > [dict get $window step]} {
      set inside 0
      set note [format ", a step of %.3f ns over the bound of %.3f ns" $step [dict get $window step]]
    }
    puts [format "Clock trim: %s %s moves the late arrival by %+.3f ns, mean %.3f ns%s" \
      $clock $master $added $mean $note]
    if {$inside && ($best eq {} || abs($mean - $aim) < abs([lindex $best 1] - $aim))} {
      set best [list $master $mean]
    }
  }
  if {$best eq {} || abs([lindex $best 1] - $aim) >= abs($start - $aim)} {
    if {$best eq {}} {
      puts [format "Clock trim: %s keeps none, no candidate lands inside %.3f to %.3f ns" \
        $clock [dict get $window low] [dict get $window high]]
    } else {
      puts [format "Clock trim: %s keeps none, the nearest candidate (%.3f ns) is farther from %.3f ns than %.3f ns" \
        $clock [lindex $best 1] $aim $start]
    }
    $inst swapMaster [[ord::get_db] findMaster $original]
    $inst setDoNotTouch $marked
    return {}
  }
  lassign $best master mean
  $inst swapMaster [[ord::get_db] findMaster $master]
  $inst setDoNotTouch $marked
  puts [format "Clock trim: %s keeps %s, mean about %.3f ns (%+.2f%% from release 1.1)" \
    $clock $master $mean [expr {100.0 * ($mean - [dict get $window target]) / [dict get $window target]}]]
  return $inst
}

# Takes an inserted cell out again, its loads back on its input net
proc clock_trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst} {
      set marked [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $marked
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return $input
}

# Cells kept by the trim, with their origins, and cells whose nets change
set kept {}
set changed {}

# reg_clk: the size of the test clock mux, of the buffer at the port, then
# of the leaf buffers behind the mux
# The mux goes into the tree at full strength, so that the tree builder puts
# no level of its own behind it, and that left reg_clk 5 to 6% early. Its
# size sets the delay into the register port's subtree, and a size alone
# changes no wire, so each candidate is timed on the extracted wires as they
# stand, by the mean arrival at the port's registers. Cells of another place
# on the 300 um from the port to the mux, timed on estimated wires, had read
# up to 0.28 ns off once routed on clock wires of double width. A size step
# of the mux or of the port buffer moves the mean by 10 to 13% at ss, so the
# leaves, each with about a fifth of the registers, take the smaller steps,
# the earliest leaf first. reg_clk is trimmed ahead of core_clk, because
# extraction fails on the clk net once a cell ahead of the root has left it
# open.
set start [dict get $starts reg_clk]
set window [clock_trim_window reg_clk]
set port_buffer [clock_port_load reg_clk]
if {[[$port_buffer getMaster] getName] ni $::env(CLOCK_PORT_BUFFERS)} {
  error "clock trim: reg_clk drives [[$port_buffer getMaster] getName], not one of the port buffers"
}
if {$window ne {}} {
  puts [format "Clock trim: reg_clk mean %.3f ns at ss, release 1.1 %.3f ns, aim %.3f ns, steps of %.3f ns at most" \
    $start [dict get $targets reg_clk slow] [dict get $window aim] [dict get $window step]]
}
if {$window ne {} && abs($start - [dict get $window aim]) > [dict get $window reach]} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES_SLOW)
  write_spef $::clock_trim_dir/trim.spef
  read_spef -corner slow $::clock_trim_dir/trim.spef
  set mux [$block findInst [get_full_name [get_cells -of_objects [clock_next_pin $port_buffer]]]]
  set steps [list $mux $::env(CLOCK_MUX_CELLS) $port_buffer $::env(CLOCK_PORT_BUFFERS)]
  set leaves {}
  foreach load [clock_cell_loads $mux] {
    set leaf [$load getInst]
    if {[[$leaf getMaster] getName] in $::env(CLOCK_LEAF_CELLS)} {
      lappend leaves [list $leaf [get_property [get_pins [$leaf getName]/X] arrival_max_rise]]
    }
  }
  foreach entry [lsort -real -index 1 $leaves] {
    lappend steps [lindex $entry 0] $::env(CLOCK_LEAF_CELLS)
  }
  set registers {clock reg_clk}
  foreach {inst masters} $steps {
    if {abs($start - [dict get $window aim]) <= [dict get $window reach]} {
      break
    }
    set before [clock_trim_arrival $registers]
    if {[clock_trim_choose reg_clk $inst $registers $before $start $window $masters extracted] ne {}} {
      lappend kept [list $inst {*}[$inst getLocation]]
      lappend changed $inst
      set start [expr {$start + $::clock_trim_early * ([clock_trim_arrival $registers] - $before)}]
    }
  }
}

# core_clk: a cell ahead of the root, when the tree is early of the aim
# The trim can only add delay here.
set start [dict get $starts core_clk]
set window [clock_trim_window core_clk]
if {$window ne {}} {
  puts [format "Clock trim: core_clk mean %.3f ns at ss, release 1.1 %.3f ns, aim %.3f ns, steps of %.3f ns at most" \
    $start [dict get $targets core_clk slow] [dict get $window aim] [dict get $window step]]
}
if {$window ne {} && $start < [dict get $window aim] - [dict get $window reach]} {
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
  if {[clock_trim_choose core_clk $delay $root_pin $before $start $window $::env(CLOCK_ROOT_DELAY_CELLS)] eq {}} {
    clock_trim_remove $delay
    lappend changed $root
  } else {
    lappend kept [list $delay $root_x $root_y]
    lappend changed $delay
  }
}

# Kept cells at their origins
# Each kept cell takes the free site nearest to its origin, the root delay
# cell the one beside the root. Logic under a kept cell moves aside, and all
# other cells stay where they are.
foreach entry $kept {
  lassign $entry inst x y
  set distance [clock_cell_settle $inst $x $y]
  $inst setDoNotTouch 1
  puts [format "Clock trim: %s %s at %s, %.2f um from its origin" [$inst getName] [[$inst getMaster] getName] \
    [$inst getLocation] [expr {$distance / double($dbu)}]]
}
clock_cells_write $::clock_trim_dir/cells.txt [lmap entry $kept {lindex $entry 0}]

set locked {}
set pushed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set under 0
  foreach entry $kept {
    set cell [[lindex $entry 0] getBBox]
    if {[$box xMin] < [$cell xMax] && [$cell xMin] < [$box xMax] && [$box yMin] < [$cell yMax] && [$cell yMin] < [$box yMax]} {
      set under 1
    }
  }
  if {$under} {
    dict set pushed $inst [$inst getLocation]
  } else {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
dict for {inst place} $pushed {
  if {[$inst getLocation] ne $place} {
    puts "Clock trim: [$inst getName] moved aside to [$inst getLocation]"
    lappend changed $inst
  }
}

# Every net of a changed or moved cell is routed again.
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

# Kept cells on their routed wires
if {$kept ne {}} {
  set trimmed [clock_trim_measure trimmed]
  set faults {}
  foreach clock {core_clk reg_clk} {
    set overlap [clock_trim_overlap [dict get $measured $clock] [dict get $targets $clock] \
      $::env(CLOCK_INSERTION_EARLY) $::env(CLOCK_INSERTION_LATE)]
    if {[dict get $trimmed $clock] ne [dict get $measured $clock]} {
      lappend faults {*}[clock_trim_faults $clock [dict get $measured $clock] [dict get $trimmed $clock] \
        [dict get $targets $clock] $::env(CLOCK_INSERTION_EARLY) $::env(CLOCK_INSERTION_LATE) \
        [expr {$overlap eq {} ? 0 : [dict get $overlap step]}]]
    }
  }
  if {$faults ne {}} {
    error "clock trim: [join $faults {; }]"
  }
}
