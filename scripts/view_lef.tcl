# Abstract LEF of the routed block
# Every signal layer that the block uses is blocked over its whole area. Met5
# carries only the supply straps, which are the block's pins, so its blanket
# blockage is taken out and the chip grid may run met5 between them.

read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_VIEW)

set file [open $::env(LEF_VIEW)]
set lef [read $file]
close $file
set obstruction [string first "  OBS\n" $lef]
set end [string first "  END\n" $lef $obstruction]
set before [string range $lef 0 [expr {$obstruction - 1}]]
set block [string range $lef $obstruction [expr {$end - 1}]]
set after [string range $lef $end end]
if {$obstruction < 0 || ![regsub {    LAYER met5 ;\n(     RECT [^\n]*\n)+} $block {} block]} {
  error "view_lef: no met5 blockage found in $::env(LEF_VIEW)"
}
set file [open $::env(LEF_VIEW) w]
puts -nonewline $file "$before$block$after"
close $file
