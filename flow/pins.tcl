# Pins by interface and edge

source $::env(BLOCK_ROOT)/flow/plan.tcl
global plan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_x2 [expr {[$die xMax] / double($dbu)}]
set die_y2 [expr {[$die yMax] / double($dbu)}]

# Spread ports evenly over one stretch of an edge, on the layer's tracks
proc place_row {ports edge from to layer} {
  global placed_ports
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {south north}} {
    lassign [$grid getGridPatternX 0] origin - step
  } else {
    lassign [$grid getGridPatternY 0] origin - step
  }
  set origin [expr {$origin / double($dbu)}]
  set step [expr {$step / double($dbu)}]
  set count [llength $ports]

  # Pins are twice the layer's width, and neighbours keep the layer's spacing,
  # which takes two tracks on met3. A bus longer than its stretch is centred
  # on it and runs past both ends.
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {2.0 * [$tech_layer getWidth] / $dbu}]
  set tracks [expr {int(ceil(($width + [$tech_layer getSpacing] / double($dbu)) / $step - 1e-6))}]
  set least [expr {$count * $tracks * $step}]
  if {$least > $to - $from} {
    set middle [expr {($from + $to) / 2}]
    puts [format "Pins: %d pins on the %s edge take %.2f um, %.2f um more than %.2f to %.2f um" \
      $count $edge $least [expr {$least - ($to - $from)}] $from $to]
    set from [expr {$middle - $least / 2}]
    set to [expr {$middle + $least / 2}]
  }
  set pitch [expr {max($tracks, int(($to - $from) / $count / $step)) * $step}]
  set first [expr {($from + $to - ($count - 1) * $pitch) / 2}]
  set first [expr {$origin + round(($first - $origin) / $step) * $step}]

  set length 1.0
  foreach port $ports {
    switch $edge {
      south { set location [list $first [expr {[$die yMin] / double($dbu)}]] ; set size [list $width $length] }
      north { set location [list $first [expr {[$die yMax] / double($dbu)}]] ; set size [list $width $length] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $first] ; set size [list $length $width] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $first] ; set size [list $length $width] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed_ports $port
    set first [expr {$first + $pitch}]
  }
}

global placed_ports
set placed_ports {}
lassign $plan(band) band_low band_high
set margin 20.0

# Pixel input on the west edge of the band, lanes in order from the south
set pixel [concat [plan_ports {pix_valid pix_ready pix_sof pix_eor}] \
  [plan_bits pix_data 0 [expr {[llength [plan_ports {pix_data*}]] - 1}]]]
place_row $pixel west [expr {$band_low + $margin}] [expr {$band_high - $margin}] met3

# Output on the east edge of the band
set output [concat [plan_ports {out_valid out_ready out_sof out_last}] \
  [plan_bits out_row 0 [expr {[llength [plan_ports {out_row*}]] - 1}]] \
  [plan_bits out_data 0 [expr {[llength [plan_ports {out_data*}]] - 1}]]]
place_row $output east [expr {$band_low + $margin}] [expr {$band_high - $margin}] met3

# Coefficients, register port, scan, clock and reset at the channel mouths
set mouth_margin 2.0
foreach key [lsort [array names plan mouth,*]] {
  lassign [split $key ,] - row channel
  lassign [lindex $plan(channels) $channel] from to
  place_row $plan($key) $row [expr {$from + $mouth_margin}] [expr {$to - $mouth_margin}] met2
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $placed_ports [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {$missing ne {}} {
  error "ports without a place in the floorplan: $missing"
}
