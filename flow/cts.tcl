# Clock trees of core_clk and reg_clk
# core_clk runs through the lane and memory clock gates to the registers and
# to the SRAM clock pins. reg_clk reaches the register port through the test
# clock mux, whose other input takes core_clk in test mode.

source $::env(BLOCK_ROOT)/flow/padding.tcl
source $::env(BLOCK_ROOT)/flow/clock_plan.tcl
