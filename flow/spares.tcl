# Spare cells for metal-only changes, placed after global placement

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDefUnits]
set ::spare_prefix sky130_fd_sc_hd__

# Group rows: the middle one first, then the one above and the one below
# A conb_1 beside some cells breaks npc.2, so the tie keeps a free site ("-")
# on each side, with spares beyond, where no logic cell fits.
set ::spare_rows {
  {sedfxtp_1 sdfxtp_1}
  {xor2_2 mux2_2 nand3_2 a21oi_2 o21ai_2}
  {nand2_2 nand2_2 nor2_2 - conb_1 - nor2_2 inv_2 inv_2 buf_4 buf_4 diode_2}
}
set ::spare_flops {sedfxtp_1 sdfxtp_1}
set ::spare_tie conb_1

set band_columns 16
set mouth_margin 10.0
set least_logic_reach 20.0

proc spare_um {value} {
  expr {$value / double($::spare_dbu)}
}

proc spare_dbu {value} {
  expr {round($value * $::spare_dbu)}
}

# Floorplan
set core [$::spare_block getCoreArea]
set core_x1 [spare_um [$core xMin]]
set core_x2 [spare_um [$core xMax]]
set core_y1 [spare_um [$core yMin]]
set core_y2 [spare_um [$core yMax]]
set middle [expr {($core_y1 + $core_y2) / 2}]
set band_low $core_y1
set band_high $core_y2
set south_macros {}
foreach inst [$::spare_block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[spare_um [$box yMax]] < $middle} {
    set band_low [expr {max($band_low, [spare_um [$box yMax]])}]
    lappend south_macros [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
  } else {
    set band_high [expr {min($band_high, [spare_um [$box yMin]])}]
  }
}
if {[llength $south_macros] == 0 || $band_high <= $band_low} {
  error "Spares: no logic band between macro rows"
}
set channels {}
set west $core_x1
foreach macro [lsort -real -index 0 $south_macros] {
  lassign $macro x1 x2
  lappend channels [list $west $x1]
  set west $x2
}
lappend channels [list $west $core_x2]
puts [format "Spares: band %.2f to %.2f um, channels %s" $band_low $band_high \
  [join [lmap channel $channels {format "%.2f-%.2f" {*}$channel}] " "]]

# Rows by their lower edge, each with its segments
set ::spare_row_segments [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_row_segments [$box yMin] $row
}
set ::spare_row_ys [lsort -integer [dict keys $::spare_row_segments]]
set ::spare_row_height [expr {[lindex $::spare_row_ys 1] - [lindex $::spare_row_ys 0]}]

# Sites taken by taps, macros and placed spares
set ::spare_blocked [dict create]
proc spare_block_box {box} {
  foreach y $::spare_row_ys {
    if {$y + $::spare_row_height <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    dict lappend ::spare_blocked $y [list [$box xMin] [$box xMax]]
  }
}
foreach inst [$::spare_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
    spare_block_box [$inst getBBox]
  }
}

# Free run of sites nearest to a centre, in one row
proc spare_free_start {y center width} {
  set best {}
  if {![dict exists $::spare_row_segments $y]} {
    return {}
  }
  set blocked {}
  if {[dict exists $::spare_blocked $y]} {
    set blocked [lsort -integer -index 0 [dict get $::spare_blocked $y]]
  }
  foreach row [dict get $::spare_row_segments $y] {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set gaps {}
    set from [$box xMin]
    foreach span $blocked {
      lassign $span x1 x2
      if {$x2 <= $from || $x1 >= [$box xMax]} {
        continue
      }
      if {$x1 > $from} {
        lappend gaps [list $from $x1]
      }
      set from [expr {max($from, $x2)}]
    }
    if {$from < [$box xMax]} {
      lappend gaps [list $from [$box xMax]]
    }
    foreach gap $gaps {
      lassign $gap x1 x2
      set low [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
      set high [expr {$origin + (($x2 - $width - $origin) / $site) * $site}]
      if {$high < $low} {
        continue
      }
      set want [expr {$origin + round(($center - $width / 2.0 - $origin) / double($site)) * $site}]
      set start [expr {min(max($want, $low), $high)}]
      set distance [expr {abs($start + $width / 2.0 - $center)}]
      if {$best eq {} || $distance < [lindex $best 1]} {
        set best [list $start $distance [$row getOrient]]
      }
    }
  }
  return $best
}

proc spare_row_width {cells} {
  set width 0
  set site [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
  foreach cell $cells {
    if {$cell eq "-"} {
      incr width $site
    } else {
      incr width [[$::spare_db findMaster $::spare_prefix$cell] getWidth]
    }
  }
  return $width
}

# Three adjacent rows nearest to a centre that each have a free run
proc spare_find_place {center_x center_y} {
  set widths [lmap cells $::spare_rows {spare_row_width $cells}]
  set ys $::spare_row_ys
  set index 0
  set nearest {}
  foreach y $ys {
    set distance [expr {abs($y + $::spare_row_height / 2.0 - $center_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set index [lsearch -exact $ys $y]
    }
  }
  for {set step 0} {$step < 12} {incr step} {
    foreach middle [list [expr {$index + $step}] [expr {$index - $step}]] {
      if {$middle < 1 || $middle > [llength $ys] - 2} {
        continue
      }
      set rows [list [lindex $ys $middle] [lindex $ys [expr {$middle + 1}]] [lindex $ys [expr {$middle - 1}]]]
      set places {}
      foreach y $rows width $widths {
        set free [spare_free_start $y $center_x $width]
        if {$free eq {}} {
          break
        }
        lappend places [list $y {*}$free]
      }
      if {[llength $places] == 3} {
        return $places
      }
    }
  }
  error [format "Spares: no free sites near %.2f %.2f um" [spare_um $center_x] [spare_um $center_y]]
}

# Spot of least logic near a grid point
# The groups go where global placement left the least cell area under them,
# within a short reach of their grid point, so that legalization moves the
# least logic. In the densest stretch of the band a group on its grid point
# alone tipped repair and routing there into overflow.
set ::spare_bin 20000
set ::spare_logic_bins [dict create]
foreach inst [$::spare_block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {[$box xMin] / $::spare_bin}] [expr {[$box yMin] / $::spare_bin}]]
  dict lappend ::spare_logic_bins $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_logic_under {x1 y1 x2 y2} {
  set area 0
  for {set bx [expr {$x1 / $::spare_bin - 1}]} {$bx <= $x2 / $::spare_bin} {incr bx} {
    for {set by [expr {$y1 / $::spare_bin - 1}]} {$by <= $y2 / $::spare_bin} {incr by} {
      if {![dict exists $::spare_logic_bins [list $bx $by]]} {
        continue
      }
      foreach box [dict get $::spare_logic_bins [list $bx $by]] {
        lassign $box a b c d
        set w [expr {min($c, $x2) - max($a, $x1)}]
        set h [expr {min($d, $y2) - max($b, $y1)}]
        if {$w > 0 && $h > 0} {
          set area [expr {$area + double($w) * $h}]
        }
      }
    }
  }
  return $area
}

proc spare_in_mouth {x} {
  foreach zone $::spare_mouths {
    lassign $zone x1 x2
    if {$x > $x1 && $x < $x2} {
      return 1
    }
  }
  return 0
}

proc spare_least_logic {center_x center_y reach} {
  set width [tcl::mathfunc::max {*}[lmap cells $::spare_rows {spare_row_width $cells}]]
  set height [expr {3 * $::spare_row_height}]
  set step [expr {10 * [[[lindex [$::spare_block getRows] 0] getSite] getWidth]}]
  set best {}
  set count [expr {$reach / $step}]
  for {set k [expr {-$count}]} {$k <= $count} {incr k} {
    set dx [expr {$k * $step}]
    foreach dy [list 0 $::spare_row_height [expr {-$::spare_row_height}]] {
      set x [expr {$center_x + $dx}]
      set y [expr {$center_y + $dy}]
      if {[spare_in_mouth $x]} {
        continue
      }
      set area [spare_logic_under [expr {$x - $width / 2}] [expr {$y - $height / 2}] \
        [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
      set score [list $area [expr {abs($dx) + abs($dy)}]]
      if {$best eq {} || [lindex $score 0] < [lindex $best 0 0] - 1e6
          || ([lindex $score 0] <= [lindex $best 0 0] + 1e6 && [lindex $score 1] < [lindex $best 0 1])} {
        set best [list $score $x $y]
      }
    }
  }
  set here [spare_logic_under [expr {$center_x - $width / 2}] [expr {$center_y - $height / 2}] \
    [expr {$center_x + $width / 2}] [expr {$center_y + $height / 2}]]
  return [list {*}[lrange $best 1 2] [expr {$here / 1e6}] [expr {[lindex $best 0 0] / 1e6}]]
}

# Nets of the design that the spares join
set clock_net [[$::spare_block findBTerm clk] getNet]
set scan_enable [[$::spare_block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "Spares: clk or scan_en has no net"
}

# One group
# The groups are locked where they stand, so detailed placement moves the
# logic off them and no later stage moves them. The gates, the
# tie and the tie nets are marked against repair. The flops are not, since
# a marked flop stops the tree builder. They take D low, scan data from
# their own output until the stitch, and the ungated clock from clk.
set ::spare_record {}
proc spare_group {column row center_x center_y clock_net scan_enable} {
  set places [spare_find_place $center_x $center_y]
  set group "spare_${column}_${row}"
  set low [odb::dbNet_create $::spare_block ${group}_lo]
  set high [odb::dbNet_create $::spare_block ${group}_hi]
  $low setSigType SIGNAL
  $high setSigType SIGNAL
  set counts [dict create]
  set tie {}
  set members {}
  foreach cells $::spare_rows place $places {
    lassign $place y x - orient
    foreach cell $cells {
      set master [$::spare_db findMaster $::spare_prefix$cell]
      if {$cell eq "-"} {
        incr x [[[lindex [$::spare_block getRows] 0] getSite] getWidth]
        continue
      }
      if {$master eq "NULL"} {
        error "Spares: no cell $cell"
      }
      set n [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$n + 1}]
      set inst [odb::dbInst_create $::spare_block $master ${group}_${cell}_$n]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus LOCKED
      spare_block_box [$inst getBBox]
      lappend members $inst
      if {$cell eq $::spare_tie} {
        set tie $inst
      }
      incr x [$master getWidth]
    }
  }
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  foreach inst $members {
    set cell [string range [[$inst getMaster] getName] [string length $::spare_prefix] end]
    if {$cell eq $::spare_tie} {
      $inst setDoNotTouch 1
      continue
    }
    if {$cell in $::spare_flops} {
      set q [odb::dbNet_create $::spare_block [$inst getName]_q]
      [$inst findITerm Q] connect $q
      [$inst findITerm SCD] connect $q
      [$inst findITerm SCE] connect $scan_enable
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect $low
      set enable [$inst findITerm DE]
      if {$enable ne "NULL"} {
        $enable connect $high
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend ::spare_record [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [spare_um $x] [spare_um $y] [$inst getOrient]]
  }
  set x1 {}
  set y1 {}
  set x2 {}
  set y2 {}
  foreach inst $members {
    set box [$inst getBBox]
    set x1 [expr {$x1 eq {} ? [$box xMin] : min($x1, [$box xMin])}]
    set y1 [expr {$y1 eq {} ? [$box yMin] : min($y1, [$box yMin])}]
    set x2 [expr {$x2 eq {} ? [$box xMax] : max($x2, [$box xMax])}]
    set y2 [expr {$y2 eq {} ? [$box yMax] : max($y2, [$box yMax])}]
  }
  return [format "%.2f %.2f to %.2f %.2f um" [spare_um $x1] [spare_um $y1] [spare_um $x2] [spare_um $y2]]
}

# Band groups
# Two rows of 16 at a quarter and three quarters of the band's height. A
# group that reaches a channel mouth, where the channel's wires and the
# clock trunk enter the band, moves along the band until it is clear.
set pitch [expr {($core_x2 - $core_x1) / $band_columns}]
set band_rows [list [expr {$band_low + ($band_high - $band_low) / 4}] [expr {$band_low + 3 * ($band_high - $band_low) / 4}]]
set half_span [expr {[spare_um [tcl::mathfunc::max {*}[lmap cells $::spare_rows {spare_row_width $cells}]]] / 2 + 1}]
set ::spare_mouths {}
foreach channel $channels {
  lassign $channel x1 x2
  lappend ::spare_mouths [list [spare_dbu [expr {$x1 - $mouth_margin - $half_span}]] \
    [spare_dbu [expr {$x2 + $mouth_margin + $half_span}]]]
}
set column_x {}
for {set column 0} {$column < $band_columns} {incr column} {
  set x [expr {$core_x1 + ($column + 0.5) * $pitch}]
  set note ""
  foreach channel $channels {
    lassign $channel x1 x2
    set x1 [expr {$x1 - $mouth_margin - $half_span}]
    set x2 [expr {$x2 + $mouth_margin + $half_span}]
    if {$x > $x1 && $x < $x2} {
      set to [expr {$x - $x1 <= $x2 - $x ? $x1 : $x2}]
      if {$to - $half_span < $core_x1 || $to + $half_span > $core_x2} {
        set to [expr {$to == $x1 ? $x2 : $x1}]
      }
      set note [format ", moved %+.2f um off the mouth of channel %.2f-%.2f" [expr {$to - $x}] {*}$channel]
      set x $to
    }
  }
  lappend column_x $x
  foreach y $band_rows row {1 2} {
    lassign [spare_least_logic [spare_dbu $x] [spare_dbu $y] [spare_dbu $least_logic_reach]] spot_x spot_y here least
    set at [spare_group $column $row $spot_x $spot_y $clock_net $scan_enable]
    puts [format "Spares: group %d_%d planned at %.2f %.2f%s, least logic at %.2f %.2f (%.0f um2 under it, %.0f at the plan), placed %s" \
      $column $row $x $y $note [spare_um $spot_x] [spare_um $spot_y] $least $here $at]
  }
}

# Channel groups
# Beyond the band, the logic of the two westmost channels: the coefficient
# capture registers stand at their southern mouths and the register port and
# scan logic at their northern ones, with the ports' buffers along them. A
# group stands in each of these channels, south and north, just outside the
# soft blockage over the mouth, at the channel's middle. Further out, towards
# the ports, its flops would hang the clock tree and the chains on branches
# of some 470 um, which made the whole tree later.
set mouth_depth 40.0
set outside {south 0 south 1 north 0 north 1}
foreach {side channel_index} $outside {
  lassign [lindex $channels $channel_index] x1 x2
  set x [expr {($x1 + $x2) / 2}]
  if {$side eq "south"} {
    set y [expr {$band_low - $mouth_depth - 2 * [spare_um $::spare_row_height]}]
    set row 0
  } else {
    set y [expr {$band_high + $mouth_depth + 2 * [spare_um $::spare_row_height]}]
    set row 3
  }
  set column 0
  set nearest {}
  for {set k 0} {$k < $band_columns} {incr k} {
    set distance [expr {abs([lindex $column_x $k] - $x)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set column $k
    }
  }
  set at [spare_group $column $row [spare_dbu $x] [spare_dbu $y] $clock_net $scan_enable]
  puts [format "Spares: group %d_%d planned at %.2f %.2f in channel %d, %s of the band, placed %s" \
    $column $row $x $y $channel_index $side $at]
}

global_connect

set record_file [open $::env(RESULTS_DIR)/spares_stage.txt w]
puts $record_file "# Spare cells as placed by flow/spares.tcl: instance cell x_um y_um orientation"
puts $record_file [join $::spare_record \n]
close $record_file
puts "Spares: [llength $::spare_record] cells in [expr {[llength $::spare_record] / 17}] groups"
