# After global placement: the spare cells, then the scan chains, which take
# the spare flops in like every other flop

source $::env(BLOCK_ROOT)/flow/spares.tcl
source $::env(BLOCK_ROOT)/flow/scan_stitch.tcl
