# Layout settings from the clock tree to the GDS, by stage

# Clock tree
# Trees only from the approved clock buffers, never the 12 and 16 drives.
export PRE_CTS_TCL   = $(BLOCK_ROOT)/flow/cts.tcl
export POST_CTS_TCL  = $(BLOCK_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST  = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export CTS_ROOT_BUF  = sky130_fd_sc_hd__clkbuf_8
# Skew bound of each tree, in ns
export CTS_MAX_SKEW  = 0.25

# The port budgets count from the tree's mean arrival, so timing is repaired
# only once the constraints have been read again behind the tree. The flow
# has unset SDC_FILE by then, hence a name of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE = $(BLOCK_ROOT)/constraints/func.sdc

# Timing repair, at both corners
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN  = 0.1
export TNS_END_PERCENT    = 100

# Global route
# Layer adjustments are set in the hook, since the placer would read them too.
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/antennas.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Detailed route
export PRE_DETAIL_ROUTE_TCL         = $(BLOCK_ROOT)/flow/padding.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Reports
# The stock metrics time paths from inputs that select a clock ahead of the
# tree's reference pin, which can run without end. Each stage is timed by our
# own report instead.
export SKIP_REPORT_METRICS = 1

# Options of the router's own, beyond OpenROAD's
include $(BLOCK_ROOT)/tools/backend.mk
