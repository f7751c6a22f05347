# Layout settings from the clock tree to the GDS, by stage

# Clock tree
# Trees only from the approved clock buffers, never the 12 and 16 drives.
export PRE_CTS_TCL   = $(BLOCK_ROOT)/flow/cts.tcl
export POST_CTS_TCL  = $(BLOCK_ROOT)/flow/post_cts.tcl
export CTS_BUF_LIST  = sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8
export CTS_ROOT_BUF  = sky130_fd_sc_hd__clkbuf_8
# Clock gate of the SRAM clock branches
export SRAM_CLOCK_GATE = sky130_fd_sc_hd__sdlclkp_4
# Skew bound of each tree, in ns
export CTS_MAX_SKEW   = 0.25
# Largest span of a leaf buffer's sinks, in um. Clusters of 50 um doubled the
# tree's buffers and made it 0.2 ns later. Release 2.0 and 2.1 took 250 um
# (run grade-1). On release 3.0's placement, whose gated queue entries stand
# at the far east end of the band, 250 um gave a tree of 759 buffers, 9 to 12
# cells deep and 4.5% late at ss, and 350 um with the tree built without
# timing (tools/backend.mk) about 700 buffers and 8 to 10 cells (run base3-1).
export CTS_CLUSTER_DIAMETER = 350
# Leaf buffer of each spare group's two flops, added once the tree is built
export SPARE_LEAF_BUFFER = sky130_fd_sc_hd__clkbuf_4
# Largest slew, in ns on estimated wires, of a net that feeds spare leaf
# buffers. Routed, such nets came out up to a third above their estimate.
export SPARE_FEED_SLEW = 0.35
# Clock cells that may stand between the clk port and the tree's root, and
# the buffers that may drive from the reg_clk port. flow/clock_trim.tcl picks
# those that bring each clock's mean insertion nearest to the middle of the
# clock report's window, which runs at every corner from
# CLOCK_INSERTION_EARLY percent below release 1.1's mean to
# CLOCK_INSERTION_LATE percent above it.
export CLOCK_ROOT_DELAY_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 \
	sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 \
	sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
export CLOCK_PORT_BUFFERS = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 \
	sky130_fd_sc_hd__clkbuf_8
export CLOCK_MUX_CELLS = sky130_fd_sc_hd__mux2_8 sky130_fd_sc_hd__mux2_4 sky130_fd_sc_hd__mux2_2 \
	sky130_fd_sc_hd__mux2_1
# Leaf buffers behind the test clock mux, each with about 18 registers, take
# no drive under 4 in the trim.
export CLOCK_LEAF_CELLS = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
export CLOCK_REFERENCE = $(BLOCK_ROOT)/flow/clock_insertion_release11.txt
export CLOCK_INSERTION_EARLY = 3
export CLOCK_INSERTION_LATE  = 2.2
export PDK_ROOT

# The port budgets count from the tree's mean arrival, so timing is repaired
# only once the constraints have been read again behind the tree. The flow
# has unset SDC_FILE by then, hence names of our own.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC_FILE  = $(BLOCK_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(BLOCK_ROOT)/constraints/shift.sdc

# Timing repair, in both modes at both corners
export SETUP_SLACK_MARGIN = 0.0
# Setup margin of the repair behind the tree, the last before routing
export CTS_SETUP_SLACK_MARGIN = 0.15
export HOLD_SLACK_MARGIN  = 0.1
# The timing ECO, which repairs on extracted wires, aims the coefficient
# inputs this much later than their budget (flow/modes.tcl). Their worst path
# ends at a queue entry's clock gate, whose clock comes early from the tree,
# and kept +0.717 ns at 90 MHz on the sign-off's extraction, against release
# 2.1's +0.879 (run spares-1). The repairs before routing keep the plain
# budget: with the margin there the whole layout changed and the tree's
# routed insertion moved with it (run base3-3).
export ECO_COEF_INPUT_MARGIN = 1.1
# out_ready likewise. Its worst path runs 2 mm from the east edge to the
# input queue's pending flags, and release 3.2's first layout kept +0.144 ns
# at 90 MHz on the sign-off's extraction against release 2.1's +0.474 (run
# release-3.2).
export ECO_OUT_READY_MARGIN = 0.5
# Hold margin of the timing ECO, which repairs on extracted wires
export ECO_HOLD_SLACK_MARGIN = 0.02
export TNS_END_PERCENT    = 100
# Slew is held 20% inside the limit for the step from estimated to extracted
# wires. With 10%, a hold buffer's 314 um net came out 6 ps over 0.5 ns at
# sign-off.
export SLEW_MARGIN        = 20
# The constraints' slew limit, which the timing ECO holds clock nets to
export CLOCK_NET_SLEW_LIMIT = 0.5

# Global route
# Only met1 and met2 keep tracks in reserve for pin access. The channel
# mouths between the SRAM columns overflowed with 0.35 on met2 and with 0.05
# on met3, and met1 at 0.45 left two edges over after the repairs.
# The repair on global routes is left out. In the band it rebuilt logic
# wherever the global routes came out slower than the tree's estimates, which
# raised the overflow by 10 to 70% and twice stopped global routing
# (GRT-0232). The repair behind the tree keeps a margin instead, and the
# timing ECO repairs on the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export GLOBAL_ROUTE_ADJUSTMENTS = met1 0.3 met2 0.05 met3 0.0 met4 0.0
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_ROOT)/flow/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Detailed route
export PRE_DETAIL_ROUTE_TCL         = $(BLOCK_ROOT)/flow/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL        = $(BLOCK_ROOT)/flow/post_detail_route.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Timing ECO on the routed block, on the kit's extraction rules
export EXTRACTION_RULES_SLOW = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export EXTRACTION_RULES_FAST = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Reports
# The stock metrics time paths from inputs that select a clock ahead of the
# tree's reference pin, which can run without end. Each stage is timed by our
# own report instead.
export SKIP_REPORT_METRICS = 1

# Options of the router's own, beyond OpenROAD's
include $(BLOCK_ROOT)/tools/backend.mk
