include = ["signoff/marabou_pcc.limits.toml", "signoff/marabou_pcc_block.toml"]
name = "marabou_pcc_eco1"
design = "eco/design.json"

[files]
synth = "build/eco/synth/marabou_pcc.v"
def = "build/flow/results/sky130hd/marabou_pcc/eco1/6_final.def"
gds = "build/flow/results/sky130hd/marabou_pcc/eco1/6_final.gds"

# Spare input bits
# Bit 13 of coefficient 0 carries the frame marker from ECO 1 on.
[[allow]]
what = "unread_input"
names = ["coef_data[14]", "coef_data[15]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[45]", "coef_data[46]", "coef_data[47]", "coef_data[61]", "coef_data[62]", "coef_data[63]", "coef_data[77]", "coef_data[78]", "coef_data[79]", "coef_data[93]", "coef_data[94]", "coef_data[95]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "Bits 15:13 of every coefficient but the marker bit are specified as ignored, so the block reads only the gain, the mask bit and the marker."

# Release 1.0's layout
[frozen]
start = "build/flow/results/sky130hd/marabou_pcc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_input.coef_marker[0]$_DFFE_PP_", "u_input.coef_marker[1]$_DFFE_PP_", "u_input.align_set$_DFF_P_", "u_regs.marker$_DFFE_PP_", "u_regs.flags[5]$_DFF_P_"]
reason = "The five flops of ECO 1 are new sinks of the core clock, each on the leaf of the register it sits beside."

# Targets of the ECO
# The change is five flops, 14 gates and an input buffer (the plan estimates
# five flops and 15 to 25 gates), and the repair adds repeaters on its long
# nets: the marker bit from its pin, MARKER and the flag between the
# register file and the join, about 800 um apart. Routed again are the
# nets whose pins changed and the nets whose wires lay over the new cells'
# pins. Nets routed again beside the clock wires add coupling to them, and
# the new sinks move the ports' reference arrival, so setup and hold may move
# by a few ps; 20 ps is allowed against release 1.0's 0.978 ns and 0.097 ns.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 300

[[goal]]
figure = "setup_slack_ns"
min = 0.958

[[goal]]
figure = "hold_slack_ns"
min = 0.077

# Marker runs
# The released testbench is the design's bench, on the ECO's RTL and
# netlists. The ECO's copy of it adds the marker runs.
[[extra_bench]]
top = "marabou_pcc_tb"
files = ["build/eco/src/tb/marabou_pcc_tb.sv"]
plusargs = ["+test=marker_aligned +seed=21", "+test=marker_reset +seed=22", "+test=marker_restart +seed=23", "+test=marker_errors +seed=24", "+test=marker_clear +seed=25"]
