# Held route of a metal-only change (stage HELD_STEM)
# Routes the new and changed nets in a design read from DEF, in which every
# other signal net is held as special wiring. The router keeps special wiring
# and routes around it, where in the full database it moves the wires of
# neighbours to make way. Only met1 to met4 and the vias between them are
# used, so li1 and every base layer stay as taped out.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_$::env(HELD_STEM)_held.def

# The held wires are on the grid as they are, so the track reserves that
# the full route keeps for pin access are left out.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach layer {met1 met2 met3 met4} {
  set_global_routing_layer_adjustment $layer 0
}
global_route -congestion_iterations 50

# Guides of the tapped base nets
# The global router counts the held wires as full gcells and sends even
# short nets round the register file, by twice their length, which breaks
# the slew limit on the weak base drivers that they tap. A net that a base
# cell drives, and whose pins span less than HELD_BOX_GUIDE in both
# directions, gets instead one guide on every routing layer over its pins'
# box with a margin, in which the detailed router finds the short path that
# the held tracks leave. The spares' own nets keep the global router's.
set limit [expr {int($::env(HELD_BOX_GUIDE) * 1000)}]
set margin [expr {int($::env(HELD_BOX_MARGIN) * 1000)}]
set guides $::env(RESULTS_DIR)/6_0_$::env(HELD_STEM)_guides.txt
write_guides $guides
set handle [open $guides]
set text [read $handle]
close $handle
set boxes {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] < 2} {
    continue
  }
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {![string match spare_* $driver] && $x2 - $x1 < $limit && $y2 - $y1 < $limit} {
    dict set boxes [$net getName] [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
      [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]]
  }
}
set handle [open $guides w]
set count 0
set total 0
set name ""
set keep 1
foreach line [split $text "\n"] {
  if {$line eq ""} {
    continue
  }
  if {$name eq ""} {
    set name $line
    puts $handle $line
  } elseif {$line eq "("} {
    puts $handle $line
    incr total
    set keep [expr {![dict exists $boxes $name]}]
    if {!$keep} {
      foreach layer {li1 met1 met2 met3 met4} {
        puts $handle "[dict get $boxes $name] $layer"
      }
      incr count
    }
  } elseif {$line eq ")"} {
    puts $handle $line
    set name ""
  } elseif {$keep} {
    puts $handle $line
  }
}
close $handle
puts "Held route: box guides for $count of $total nets"
read_guides $guides
detailed_route -output_drc $::env(REPORTS_DIR)/6_$::env(HELD_STEM)_drc.rpt -no_timing \
  -bottom_routing_layer met1 -top_routing_layer met4 {*}$::env(DETAILED_ROUTE_ARGS)

# Antennas are left to the layer jumps of the route and to spare diodes; a
# diode from the repair would be a new cell.
set antennas [check_antennas]
puts "Held route: antenna check [expr {$antennas ? "fails" : "passes"}]"
set handle [open $::env(REPORTS_DIR)/6_$::env(HELD_STEM)_antennas.txt w]
puts $handle [expr {$antennas ? "fail" : "pass"}]
close $handle

# Violations that are left, for the next try to free their neighbours
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/6_$::env(HELD_STEM)_left.rpt

write_def $::env(RESULTS_DIR)/6_0_$::env(HELD_STEM)_routed.def
