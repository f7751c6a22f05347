# Floorplan derivation for the pin, macro, row and grid hooks
# Everything lands in the global array plan, because the flow sources its
# hooks inside procedures.

global plan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set plan(core) [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
lassign $plan(core) core_x1 core_y1 core_x2 core_y2
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

# SRAMs by unit
set plan(master) sky130_sram_1kbyte_1rw1r_32x256_8
set master [[ord::get_db] findMaster $plan(master)]
set lef_width [expr {[$master getWidth] / double($dbu)}]
set lef_height [expr {[$master getHeight] / double($dbu)}]

foreach unit {u_table u_reorder u_gap} {
  set names($unit) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $plan(master)} {
    continue
  }
  set unit [lindex [split [$inst getName] "./"] 0]
  if {![info exists names($unit)]} {
    error "SRAM [$inst getName] belongs to no known unit"
  }
  lappend names($unit) [$inst getName]
}
foreach {unit letter count} {u_table T 4 u_reorder R 4 u_gap G 2} {
  set sorted [lsort -dictionary $names($unit)]
  if {[llength $sorted] != $count} {
    error "expected $count SRAMs in $unit, found [llength $sorted]"
  }
  for {set i 0} {$i < $count} {incr i} {
    set sram($letter$i) [lindex $sorted $i]
  }
}

# Columns west to east, south row first
set plan(columns) [list \
  [list $sram(T0) $sram(T2)] [list $sram(T1) $sram(T3)] [list $sram(R0) $sram(R2)] \
  [list $sram(R1) $sram(R3)] [list $sram(G0) $sram(G1)]]
set plan(orient) {R270 MXR90}

# Turned a quarter, the LEF's height runs west to east
set plan(sram_size) [list $lef_height $lef_width]

# Ports at the channel mouths, by row and channel
proc plan_bits {bus first last} {
  set block [ord::get_db_block]
  set ports {}
  for {set i $first} {$i <= $last} {incr i} {
    if {[$block findBTerm "$bus\[$i\]"] eq "NULL"} {
      error "no port $bus\[$i\]"
    }
    lappend ports "$bus\[$i\]"
  }
  return $ports
}

proc plan_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      error "no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}

set coef_bits [llength [plan_ports {coef_data*}]]
set plan(mouth,south,0) [concat [plan_ports {coef_valid coef_ready}] [plan_bits coef_data 0 [expr {$coef_bits / 2 - 1}]]]
set plan(mouth,south,1) [plan_bits coef_data [expr {$coef_bits / 2}] [expr {$coef_bits - 1}]]
set plan(mouth,north,0) [plan_ports {reg_clk reg_rst_n reg_req reg_ack reg_write reg_addr* reg_wdata*}]
set plan(mouth,north,1) [plan_ports {reg_rdata* test_mode scan_en scan_in* scan_out*}]
set plan(mouth,north,2) [plan_ports {clk rst_n}]

# Channel widths from the nets that run along them
# A macro pin on the LEF's south edge leaves into the channel west of its
# column, one on the north edge into the channel east of it. The east edge
# faces the core edge and its pins reach the nearer channel along the strip.
# The west edge faces the logic band and needs no channel.
set tracks_per_um 0.0
foreach layer {met2 met4} {
  set tracks_per_um [expr {$tracks_per_um + double($dbu) / [[$tech findLayer $layer] getPitch]}]
}
set plan(track_share) $::env(CHANNEL_TRACK_SHARE)
set edge_tolerance 1.2

set channel_count [expr {[llength $plan(columns)] + 1}]
for {set k 0} {$k < $channel_count} {incr k} {
  foreach row {south north} {
    set channel_nets($row,$k) {}
  }
}
for {set k 0} {$k < [llength $plan(columns)]} {incr k} {
  foreach row {south north} name [lindex $plan(columns) $k] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      set box [[$iterm getMTerm] getBBox]
      set x1 [expr {[$box xMin] / double($dbu)}]
      set y1 [expr {[$box yMin] / double($dbu)}]
      set x2 [expr {[$box xMax] / double($dbu)}]
      set y2 [expr {[$box yMax] / double($dbu)}]
      if {$y1 < $edge_tolerance} {
        set channel $k
      } elseif {$y2 > $lef_height - $edge_tolerance} {
        set channel [expr {$k + 1}]
      } elseif {$x2 > $lef_width - $edge_tolerance} {
        set channel [expr {($y1 + $y2) / 2 < $lef_height / 2 ? $k : $k + 1}]
      } else {
        continue
      }
      lappend channel_nets($row,$channel) [$net getName]
    }
  }
}
foreach key [array names plan mouth,*] {
  lassign [split $key ,] - row channel
  lappend channel_nets($row,$channel) {*}$plan($key)
}

# The router keeps only (1 - adjustment) of each layer's tracks, and the one
# met4 strap pair of every channel takes the tracks under it and one more, so
# both count against the channel.
set adjustment $::env(ROUTING_LAYER_ADJUSTMENT)
set usable_per_um [expr {(1.0 - $adjustment) * $tracks_per_um}]
set met4_pitch [expr {[[$tech findLayer met4] getPitch] / double($dbu)}]
set plan(strap_pair) {1.6 1.7}
lassign $plan(strap_pair) strap_width strap_spacing
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set strap_tracks [expr {ceil($pair_width / $met4_pitch) + 1}]
set strap_um [expr {$strap_tracks * (1.0 - $adjustment) / $usable_per_um}]

set plan(channel_nets) {}
set most_nets {}
for {set k 0} {$k < $channel_count} {incr k} {
  set most 0
  foreach row {south north} {
    set count [llength [lsort -unique $channel_nets($row,$k)]]
    lappend plan(channel_nets) $count
    set most [expr {max($most, $count)}]
  }
  lappend most_nets $most
}

# Where the outline is too narrow for the share, every channel gets the same,
# higher share instead, so that no channel is shorter than the others. The
# share is an estimate; the global route of the outline decides whether the
# channels hold their nets.
set available [expr {$core_x2 - $core_x1 - [llength $plan(columns)] * $lef_height}]
set net_total [tcl::mathop::+ {*}$most_nets]
set plan(channel_share) [expr {$net_total / ($usable_per_um * ($available - $channel_count * $strap_um))}]
set rule_width [expr {$net_total / ($plan(track_share) * $usable_per_um) + $channel_count * $strap_um}]
if {$plan(channel_share) > $plan(track_share)} {
  set message [format "channels hold their nets at %.0f%% of the router's tracks, above %.0f%%; they need %.1f um, the outline gives %.1f um" \
    [expr {100 * $plan(channel_share)}] [expr {100 * $plan(track_share)}] $rule_width $available]
  puts "Floorplan: $message"
  set share $plan(channel_share)
} else {
  set share $plan(track_share)
}
set plan(channel_need) [lmap most $most_nets {expr {$most / ($share * $usable_per_um) + $strap_um}}]

# Columns on the site grid, the last channel takes what is left
# The first stage stores the columns in the database, so that later stages
# keep them after scan flops and repair have changed the nets.
set stored [odb::dbStringProperty_find $block floorplan_column_x]
if {$stored ne "NULL"} {
  set plan(column_x) [$stored getValue]
} else {
  set plan(column_x) {}
  set x $core_x1
  for {set k 0} {$k < [llength $plan(columns)]} {incr k} {
    set x [expr {$x + [lindex $plan(channel_need) $k]}]
    set x [expr {$core_x1 + round(($x - $core_x1) / $site_width) * $site_width}]
    lappend plan(column_x) $x
    set x [expr {$x + $lef_height}]
  }
  odb::dbStringProperty_create $block floorplan_column_x $plan(column_x)
}
set plan(channels) {}
set west $core_x1
foreach column $plan(column_x) {
  lappend plan(channels) [list $west $column]
  set west [expr {$column + $lef_height}]
}
lappend plan(channels) [list $west $core_x2]
# Rows
# Each row keeps a strip of at least 4 um to the core edge for the four pins
# on each macro's core-edge face. Every other micron goes to the band, whose
# height sets the horizontal tracks past each macro column. Macro top edges
# sit 0.8 um above a multiple of 6.9 um, where columns of these SRAMs routed;
# 2.5 and 3.6 um overflowed.
set plan(strip) 4.0
set grid 6.9
set grid_offset 0.8
set south_top [expr {ceil(($core_y1 + $plan(strip) + $lef_width - $grid_offset) / $grid) * $grid + $grid_offset}]
set north_top [expr {floor(($core_y2 - $plan(strip) - $grid_offset) / $grid) * $grid + $grid_offset}]
set plan(row_y) [list [expr {$south_top - $lef_width}] [expr {$north_top - $lef_width}]]
set plan(band) [list $south_top [expr {$north_top - $lef_width}]]

puts [format "Floorplan: channels %s um (need %s), nets south/north %s, share %.2f, band %.2f to %.2f um" \
  [join [lmap channel $plan(channels) {format %.2f [expr {[lindex $channel 1] - [lindex $channel 0]}]}] /] \
  [join [lmap need $plan(channel_need) {format %.2f $need}] /] \
  [join $plan(channel_nets) /] $share {*}$plan(band)]

set east_width [expr {$core_x2 - $west}]
if {$east_width < [lindex $plan(channel_need) end] - [llength $plan(columns)] * $site_width / 2} {
  error [format "core is %.2f um too narrow for the east channel" \
    [expr {[lindex $plan(channel_need) end] - $east_width}]]
}
