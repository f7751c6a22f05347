# laypnr's own options for the layout stages from the clock tree on

# laypnr's tree builder spends skew on timing unless -max_skew bounds it. The
# stock argument list is replaced whole, and flow/cts.tcl gives the cells and
# clusters through set_cts_config.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew $(CTS_MAX_SKEW)
