# Clock trees of core_clk and reg_clk
# core_clk runs through the lane and memory clock gates to the registers and
# to the SRAM clock pins. reg_clk reaches the register port through the test
# clock mux, whose other input takes core_clk in test mode.

source $::env(BLOCK_ROOT)/flow/padding.tcl
source $::env(BLOCK_ROOT)/flow/clock_plan.tcl

# The spare flops join the finished tree (flow/post_cts.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] isSequential]} {
    [$inst findITerm CLK] disconnect
  }
}
