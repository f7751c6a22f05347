# Rules of the clock insertion trim
# Means and references are dicts by corner (slow, typical, fast) in ns. The
# window runs from EARLY percent below to LATE percent above the reference
# at each corner.

# Overlap of the three corners' windows, in ns at ss
# A change on a clock's trunk moves its mean at every corner by about the
# same share, so the window at tt and ff is shifted by that corner's offset
# from ss. The trim aims at the middle of the overlap, and a step may move
# the mean by a third of the overlap at most. An empty overlap returns {}.
proc clock_trim_overlap {means references early late} {
  foreach corner {slow typical fast} {
    dict set change $corner [expr {100.0 * ([dict get $means $corner] / [dict get $references $corner] - 1)}]
  }
  set low [expr {-double($early)}]
  set high [expr {double($late)}]
  foreach corner {typical fast} {
    set offset [expr {[dict get $change $corner] - [dict get $change slow]}]
    set low [expr {max($low, -$early - $offset)}]
    set high [expr {min($high, $late - $offset)}]
  }
  if {$high <= $low} {
    return {}
  }
  set reference [dict get $references slow]
  dict create low [expr {$reference * (1 + $low / 100.0)}] high [expr {$reference * (1 + $high / 100.0)}] \
    aim [expr {$reference * (1 + ($low + $high) / 200.0)}] step [expr {$reference * ($high - $low) / 300.0}] \
    low_percent $low high_percent $high
}

# Faults of a kept trim, read on its routed wires: a corner outside its
# window, or a mean at ss moved by more than the step bound
proc clock_trim_faults {clock before after references early late bound} {
  set faults {}
  foreach corner {slow typical fast} {
    set change [expr {100.0 * ([dict get $after $corner] / [dict get $references $corner] - 1)}]
    if {$change < -$early || $change > $late} {
      lappend faults [format "%s at %s: %+.2f%%, outside -%s%% to +%s%%" $clock $corner $change $early $late]
    }
  }
  set step [expr {[dict get $after slow] - [dict get $before slow]}]
  if {abs($step) > $bound} {
    lappend faults [format "%s: the kept step moved the mean by %+.3f ns at ss, over the bound of %.3f ns" \
      $clock $step $bound]
  }
  return $faults
}
