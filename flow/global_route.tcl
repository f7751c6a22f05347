# Layers and modes for global route and its repairs

source $::env(BLOCK_ROOT)/flow/layers.tcl
source $::env(BLOCK_ROOT)/flow/padding.tcl
source $::env(BLOCK_ROOT)/flow/modes.tcl
