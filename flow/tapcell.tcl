# Rows around the SRAMs, then taps

source $::env(BLOCK_ROOT)/flow/plan.tcl
global plan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo 1.38

cut_rows -halo_width_x $halo -halo_width_y $halo

# No rows in the strips between the SRAM rows and the core edge
# The strips carry the wires to the pins on the macros' core-edge face, and
# rows there would be too low for taps.
lassign $plan(core) core_x1 core_y1 core_x2 core_y2
lassign $plan(row_y) south_y north_y
set north_top [expr {$north_y + [lindex $plan(sram_size) 1]}]
set strips {}
foreach column $plan(column_x) {
  set x1 [expr {round(($column - $halo) * $dbu)}]
  set x2 [expr {round(($column + [lindex $plan(sram_size) 0] + $halo) * $dbu)}]
  lappend strips [list $x1 [expr {round($core_y1 * $dbu)}] $x2 [expr {round($south_y * $dbu)}]]
  lappend strips [list $x1 [expr {round($north_top * $dbu)}] $x2 [expr {round($core_y2 * $dbu)}]]
}

foreach strip $strips {
  lassign $strip x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set end [$box xMax]
    odb::dbRow_destroy $row
    set left [expr {($x1 - $origin_x) / $site_width}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $left $site_width
    }
    set start [expr {$origin_x + (($x2 - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right [expr {($end - $start) / $site_width}]
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $start $origin_y $orient $direction $right $site_width
    }
  }
}

tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME)
