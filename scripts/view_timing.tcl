# Liberty view of the block at one corner, timed on its extracted SPEF

source [file join [file dirname [info script]] load_corner.tcl]

# One corner, no driving cells
# With several corners loaded the model takes the worst arc over them, so a
# fast view would carry the slow clock-to-output and hide hold at the top. The
# ports' drivers belong to the top, which brings its own.
set scenes [sta::scenes]
if {[llength $scenes] != 1} {
  error "view_timing: [llength $scenes] scenes loaded, a view wants its corner alone"
}
set libraries [lsort [lmap library [get_libs *] { get_property $library filename }]]
set expected [lsort [list $::env([string toupper $corner]_LIB) $::env(SRAM_LIB)]]
if {$libraries ne $expected} {
  error "view_timing: libraries $libraries loaded for corner $corner, expected $expected"
}
set file [open $sdc]
set constraints [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell\M} $constraints]} {
  error "view_timing: $sdc sets driving cells, give the view the constraints without them"
}

write_timing_model -scene [lindex $scenes 0] -library_name $::env(TIMING_MODEL_NAME) $::env(TIMING_MODEL)
