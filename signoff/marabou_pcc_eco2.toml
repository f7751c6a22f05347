# Sign-off of release 2.2 at the specification's 80 MHz (12.5 ns): STATUS.STALLED
# made in metal and vias on release 2.1's routed layout
include = ["signoff/marabou_pcc.limits.toml", "signoff/marabou_pcc_block.toml"]
design = "eco/design.json"

[files]
synth = "build/eco2/synth/marabou_pcc.v"
def = "build/flow/results/sky130hd/marabou_pcc/eco2/6_final.def"
gds = "build/flow/results/sky130hd/marabou_pcc/eco2/6_final.gds"

# Modes: release 2.1's constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Spare input bits
[[allow]]
what = "unread_input"
names = ["coef_data[14]", "coef_data[15]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[45]", "coef_data[46]", "coef_data[47]", "coef_data[61]", "coef_data[62]", "coef_data[63]", "coef_data[77]", "coef_data[78]", "coef_data[79]", "coef_data[93]", "coef_data[94]", "coef_data[95]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "Bits 15:13 of every coefficient but the frame marker (bit 13 of coefficient 0) are specified as ignored, so the block reads only the gain, the mask bit and the marker."

# Release 2.1's layout: a change in mcon, met1 to met4 and via to via3
# only. The cells and fill, and with them every device layer, are held by
# base_layers, and via4 and met5 by layers. li1 is not listed, since every
# new pin connection is an mcon via whose li1 square lies on the cell's pin;
# the mask XOR holds li1 itself unchanged.
[frozen]
start = "build/flow/results/sky130hd/marabou_pcc/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "A metal-only change on the taped-out base: only mcon, met1 to met4 and via to via3 may change."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

# Marker runs and stall runs. The bench is the released one with the marker
# tests and then release 2.2's bench change added, written by make from
# tests/marker_tb.patch and eco/tb.patch; it checks STATUS bit 14 at every
# STATUS read.
[[extra_bench]]
top = "marabou_pcc_tb"
files = ["build/eco2/extra_bench/marabou_pcc_tb.sv"]
plusargs = ["+test=marker_aligned +seed=21", "+test=marker_reset +seed=22", "+test=marker_restart +seed=23", "+test=marker_errors +seed=24", "+test=marker_clear +seed=25", "+test=stall_edges +seed=31", "+test=stall_ends +seed=32", "+test=stall_resets +seed=33 +reg_period_ns=50.3 +verilator+rand+reset+2", "+test=stall_workload +seed=34 +reg_period_ns=49.7"]
