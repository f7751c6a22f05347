# Power grid: met1 rails, met4 and met5 straps, met5 over the SRAM supply stripes

source $::env(BLOCK_ROOT)/flow/plan.tcl
global plan

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Every channel needs a met4 strap of each net, or the rows between two SRAMs
# are left without supply, and the channels are sized for exactly one pair.
# The pitch is the least on the site grid, from the widest channel up, at
# which some offset puts one whole pair in every channel. Among the pitches up
# to 20 um above that one, the choice puts the most pairs inside a single
# 6.9 um gcell of the router, where a pair takes the met4 capacity of one
# gcell and not of two. The band gets the same pitch, which is ample for its
# met1 rails.
lassign $plan(strap_pair) strap_width strap_spacing
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set clearance 2.0
set site 0.46
lassign $plan(core) core_x1
set widest 0.0
foreach channel $plan(channels) {
  set widest [expr {max($widest, [lindex $channel 1] - [lindex $channel 0])}]
}
set gcell 6.9
set least [expr {ceil(($widest - 2 * $clearance - $pair_width) / $site) * $site}]
set met4_pitch {}
set best_straddles 0
for {set pitch $least} {$pitch < 200.0} {set pitch [expr {$pitch + $site}]} {
  if {$met4_pitch ne {} && $pitch > $met4_pitch + 20.0} {
    break
  }
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $site}]} {
    set fits 1
    set straddles 0
    foreach channel $plan(channels) {
      lassign $channel from to
      set first [expr {$core_x1 + $offset}]
      set low [expr {ceil(($from + $clearance - $first) / $pitch - 1e-6)}]
      set high [expr {floor(($to - $clearance - $pair_width - $first) / $pitch + 1e-6)}]
      if {$high != $low} {
        set fits 0
        break
      }
      set phase [expr {fmod($first + $low * $pitch, $gcell)}]
      if {$phase < 0.2 || $phase + $pair_width > $gcell - 0.2} {
        incr straddles
      }
    }
    if {$fits && ($met4_pitch eq {} || $straddles < $best_straddles)} {
      set met4_pitch $pitch
      set met4_offset $offset
      set best_straddles $straddles
    }
  }
}
if {$met4_pitch eq {}} {
  error "no met4 strap pitch puts exactly one pair in every channel"
}
puts [format "Power: met4 strap pairs at a pitch of %.2f um from offset %.2f um, %d of them across two gcells" \
  $met4_pitch $met4_offset $best_straddles]

# Met5 over the SRAM supply stripes
# Turned a quarter, each macro's met4 supply stripes run west to east, 1.74 um
# wide and 1.66 um apart, along its south and north faces. Ground is outside
# and power inside at both faces, so going north a pair reads ground, power at
# the lower face and power, ground at the upper one. Two sets of met5 pairs of
# the same size and spacing, one starting with ground and one with power, lie
# exactly over the lower and the upper faces of both rows, and every macro is
# fed at both faces. Their common pitch is the one near 27.2 um that divides
# the distance between the rows. The straps run the whole width, over the
# macros and the channels alike. Offsets count to the first strap's centre
# line.
set stripe_width 1.74
set stripe_spacing 1.66
lassign $plan(core) - core_y1
lassign $plan(row_y) south_y north_y
lassign $plan(sram_size) - sram_height
set row_pitch [expr {$north_y - $south_y}]
set lower_face [expr {1.36 + $stripe_width / 2}]
set upper_face [expr {$sram_height - 1.36 - $stripe_width - $stripe_spacing - $stripe_width / 2}]
set pair_span [expr {2 * $stripe_width + $stripe_spacing}]

# The pitch must lie on the manufacturing grid, and the two sets must keep a
# strap spacing apart.
set grid_step 0.005
set row_steps [expr {round($row_pitch / $grid_step)}]
set nearest [expr {round($row_pitch / 27.2)}]
set met5_pitch {}
for {set step 0} {$step < 10 && $met5_pitch eq {}} {incr step} {
  foreach count [list [expr {$nearest + $step}] [expr {$nearest - $step}]] {
    if {$count < 1 || $row_steps % $count != 0} {
      continue
    }
    set pitch [expr {$row_steps / $count * $grid_step}]
    set gap [expr {fmod($upper_face - $lower_face, $pitch)}]
    if {$gap >= $pair_span + $stripe_spacing && $pitch - $gap >= $pair_span + $stripe_spacing} {
      set met5_pitch $pitch
      break
    }
  }
}
if {$met5_pitch eq {}} {
  error [format "no met5 pitch near 27.2 um divides the row distance of %.3f um" $row_pitch]
}
set lower_offset [expr {fmod($south_y + $lower_face - $core_y1, $met5_pitch)}]
set upper_offset [expr {fmod($south_y + $upper_face - $core_y1, $met5_pitch)}]
puts [format "Power: met5 strap pairs at a pitch of %.3f um, ground first from %.3f um, power first from %.3f um" \
  $met5_pitch $lower_offset $upper_offset]

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing -pitch $met4_pitch \
  -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $stripe_width -spacing $stripe_spacing -pitch $met5_pitch \
  -offset $lower_offset -starts_with GROUND
add_pdn_stripe -grid core -layer met5 -width $stripe_width -spacing $stripe_spacing -pitch $met5_pitch \
  -offset $upper_offset -starts_with POWER
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient $plan(orient) \
  -halo {1.0 1.0 1.0 1.0} -cells $plan(master)
add_pdn_connect -grid sram -layers {met4 met5}
