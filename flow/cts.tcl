# Clock trees of core_clk and reg_clk
# core_clk runs through the lane and bank clock gates to the registers and to
# the SRAM clock pins, which hang behind their bank's gate on the same tree.
# reg_clk reaches the register port through the test clock mux.

set_cts_config -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) -apply_ndr none

source $::env(BLOCK_ROOT)/flow/padding.tcl
