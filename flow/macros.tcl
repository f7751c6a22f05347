# SRAM placement and keep-outs

source $::env(BLOCK_ROOT)/flow/plan.tcl
global plan

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Two rows of five, port 0 facing west in both
# The south row is turned R270 and the north row is its mirror image, so the
# port 0 address and controls face the band in both rows.
foreach column $plan(columns) x $plan(column_x) {
  foreach name $column orient $plan(orient) y $plan(row_y) {
    set inst [$block findInst $name]
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Macro %s %s at %.3f %.3f to %.3f %.3f" $name $orient \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Soft blockages at the inner mouths of the channels
# Global placement fills the channels with band logic, and routing then
# overflows where the channels open into the band. Cells may still be moved in
# by legalization and repair.
set mouth_depth 40.0
set band_depth 10.0
lassign $plan(band) band_low band_high
foreach channel $plan(channels) {
  lassign $channel from to
  foreach {low high} [list [expr {$band_low - $mouth_depth}] [expr {$band_low + $band_depth}] \
      [expr {$band_high - $band_depth}] [expr {$band_high + $mouth_depth}]] {
    set blockage [odb::dbBlockage_create $block [to_dbu $from] [to_dbu $low] [to_dbu $to] [to_dbu $high]]
    $blockage setSoft
  }
}
