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
# are left without supply. The straps go in pairs, and the pitch and offset
# are the first on the site grid, from the usual 27.14 um down, that put a
# whole pair inside every channel.
set strap_width 1.6
set strap_spacing 1.7
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set clearance 2.0
set site 0.46
lassign $plan(core) core_x1
set met4_pitch {}
for {set pitch 27.14} {$pitch > 18.0 && $met4_pitch eq {}} {set pitch [expr {$pitch - $site}]} {
  for {set offset 0.0} {$offset < $pitch} {set offset [expr {$offset + $site}]} {
    set fits 1
    foreach channel $plan(channels) {
      lassign $channel from to
      set first [expr {$core_x1 + $offset}]
      set k [expr {ceil(($from + $clearance - $first) / $pitch)}]
      if {$first + $k * $pitch + $pair_width > $to - $clearance} {
        set fits 0
        break
      }
    }
    if {$fits} {
      set met4_pitch $pitch
      set met4_offset $offset
      break
    }
  }
}
if {$met4_pitch eq {}} {
  error "no met4 strap pitch puts a pair in every channel"
}
puts [format "Power: met4 strap pairs at a pitch of %.2f um from offset %.2f um" $met4_pitch $met4_offset]

# Met5 over the SRAM supply stripes
# Turned a quarter, each macro's met4 supply stripes run west to east, 1.74 um
# wide and 1.66 um apart, ground outside and power inside, along its north and
# south faces. The met5 straps are pairs of the same size and spacing, so one
# pair lies exactly over the stripes of the south face in both rows. Their
# pitch is the one near 27.2 um that divides the distance between the rows.
# The straps run the whole width, over the macros and the channels alike.
# Offsets count to the first strap's centre line.
set stripe_width 1.74
set stripe_spacing 1.66
lassign $plan(core) - core_y1
lassign $plan(row_y) south_y north_y
set row_pitch [expr {$north_y - $south_y}]
set met5_pitch [expr {$row_pitch / round($row_pitch / 27.2)}]
set met5_offset [expr {fmod($south_y + 1.36 + $stripe_width / 2 - $core_y1, $met5_pitch)}]
puts [format "Power: met5 strap pairs at a pitch of %.3f um from offset %.3f um" $met5_pitch $met5_offset]

define_pdn_grid -name core -voltage_domains CORE -pins met5 -starts_with GROUND
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing -pitch $met4_pitch \
  -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $stripe_width -spacing $stripe_spacing -pitch $met5_pitch \
  -offset $met5_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

define_pdn_grid -name sram -voltage_domains CORE -macro -orient $plan(orient) \
  -halo {1.0 1.0 1.0 1.0} -cells $plan(master)
add_pdn_connect -grid sram -layers {met4 met5}
