# Functional constraints with a clock slew limit that the layout misses, to
# see the clock slew check fail
source [file join [file dirname [info script]] .. .. constraints func.sdc]
set_max_transition 0.2 -clock_path [all_clocks]
