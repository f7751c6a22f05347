# Liberty view of the block at one corner, timed on its extracted SPEF

source [file join [file dirname [info script]] load_corner.tcl]
write_timing_model -library_name $::env(TIMING_MODEL_NAME) $::env(TIMING_MODEL)
