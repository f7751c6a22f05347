# The constraints of one mode as the timer holds them behind the final tree

source [file join [file dirname [info script]] load_corner.tcl]
write_sdc -no_timestamp $::env(SDC_VIEW)
