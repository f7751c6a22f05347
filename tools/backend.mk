# laypnr's own options for the layout stages from the clock tree on

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# stock argument list is replaced whole, and flow/cts.tcl gives the tree
# cells through set_cts_config. On release 3.0's placement the builder's own
# skew on purpose (its timing-driven mode) made the tree two levels deeper and
# 4.5% late against release 1.1, which the trim cannot take back. -no_timing
# builds a balanced tree, and a leaf slew aim of 0.15 ns (against the
# libraries' 0.163) put it 0.7% late at ss (run base3-1). The slack it gave up
# is made up by repair.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW) -no_timing -max_slew 0.15

# laypnr's detailed_route cures antenna violations itself, with repeaters and
# spare gates as well as diodes. -bridge_antennas keeps it to metal bridges,
# and flow/route_antennas.tcl adds diodes where a bridge is not enough.
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -bridge_antennas

# laypnr's repair weighs area against period. On extracted wires, at its
# default price, it took back every step on misses of 0.25 to 0.6 ns ("further
# steps gained less than they cost"), with about 8,600 um2 left in the logic's
# budget. The timing ECO stage gives it the price that its message names for
# a core with room.
export ECO_OPT_CONFIG_ARGS = -area_per_period 10

# The timing ECO uses laypnr's own repair of a routed block.
export ROUTED_REPAIR_TCL = $(BLOCK_ROOT)/tools/routed_repair.tcl
