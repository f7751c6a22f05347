# Clock cells and their places
# Sourced by the clock tree stage and the insertion trim.

# Buffers, inverters, clock gates and muxes carry a clock on; any other
# cell on a clock net ends it.
set ::clock_cell_masters {__(clk)?buf_\d+$|__bufbuf_|__clkdlybuf4s\d+_|__dlygate4sd\d_|__dlymetal6s\d+s_|__(clk)?inv(lp)?_|__s?dlclkp_|__mux2i?_}

# DEF names of odb's orientations
set ::def_orientations {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}

proc clock_pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_cell_loads {inst} {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
    }
  }
  return $loads
}

# Every clock cell, from the ports of the clocks down to the registers and
# the SRAM clock pins
proc clock_network_cells {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set port [$block findBTerm [get_full_name $source]]
      if {$port eq "NULL"} {
        error "clock [get_name $clock] has a source [get_full_name $source] that is not a port"
      }
      lappend nets [$port getNet]
    }
  }
  if {$nets eq {}} {
    error "no clock ports to start the clock network from"
  }
  set visited {}
  set cells {}
  while {$nets ne {}} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]
          || ![regexp $::clock_cell_masters [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  dict values $cells
}

# Rows, and the cells that legalization can't move, row by row
# A fixed conb_1 keeps its padding of one site on each side.
proc clock_site_map {} {
  set block [ord::get_db_block]
  set ::clock_rows {}
  set ::clock_obstacles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    lappend ::clock_rows [list [$box yMin] [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] [$row getOrient]]
    dict set ::clock_obstacles [$box yMin] {}
  }
  set ::clock_row_ys [lsort -integer [dict keys $::clock_obstacles]]
  set ::clock_row_height [lindex $::clock_rows 0 4]
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      clock_site_block [$inst getBBox] [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}] [$inst getName]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      clock_site_block [$blockage getBBox] 0 {}
    }
  }
}

proc clock_site_block {box padded owner} {
  set padding [expr {$padded ? [lindex $::clock_rows 0 3] : 0}]
  set low [expr {[$box xMin] - $padding}]
  set high [expr {[$box xMax] + $padding}]
  set first [lindex $::clock_row_ys 0]
  set y [expr {$first + max(0, ([$box yMin] - $first) / $::clock_row_height) * $::clock_row_height}]
  for {} {$y < [$box yMax]} {incr y $::clock_row_height} {
    if {$y + $::clock_row_height > [$box yMin] && [dict exists $::clock_obstacles $y]} {
      dict lappend ::clock_obstacles $y [list $low $high $owner]
    }
  }
}

proc clock_site_free {y low high name} {
  foreach span [dict get $::clock_obstacles $y] {
    if {[lindex $span 0] < $high && $low < [lindex $span 1] && [lindex $span 2] ne $name} {
      return 0
    }
  }
  return 1
}

# Puts a clock cell on the free legal site nearest to its origin and makes it
# FIRM, so that legalization moves logic aside and never the cell. Its own
# earlier place counts as free. The distance from the origin is returned, in
# database units.
proc clock_cell_settle {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  foreach row $::clock_rows {
    lassign $row row_y row_low row_high site site_height orient
    set dy [expr {abs($row_y - $y)}]
    if {$site_height != $height || ($best ne {} && $dy >= [lindex $best 0])} {
      continue
    }
    set count [expr {($row_high - $row_low - $width) / $site}]
    if {$count < 0} {
      continue
    }
    set start [expr {min(max(round(double($x - $row_low) / $site), 0), $count)}]
    for {set step 0} {$step <= $count} {incr step} {
      set spot {}
      foreach index [list [expr {$start - $step}] [expr {$start + $step}]] {
        set cell_x [expr {$row_low + $index * $site}]
        if {$index >= 0 && $index <= $count && [clock_site_free $row_y $cell_x [expr {$cell_x + $width}] [$inst getName]]
            && ($spot eq {} || abs($cell_x - $x) < abs([lindex $spot 0] - $x))} {
          set spot [list $cell_x]
        }
      }
      if {$spot ne {}} {
        set cost [expr {$dy + abs([lindex $spot 0] - $x)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost [lindex $spot 0] $row_y $orient]
        }
        break
      }
      if {$best ne {} && $dy + $step * $site >= [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site in the rows for clock cell [$inst getName]"
  }
  lassign $best cost cell_x cell_y orient
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $cell_x $cell_y
  $inst setPlacementStatus FIRM
  clock_site_block [$inst getBBox] 0 [$inst getName]
  return $cost
}

# Instance, master, place and DEF orientation of each clock cell
proc clock_cells_write {file cells} {
  set output [open $file w]
  puts $output "# instance master x y orientation, in DEF units"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cells] {
    puts $output [format "%s %s %d %d %s" [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [dict get $::def_orientations [$inst getOrient]]]
  }
  close $output
}
