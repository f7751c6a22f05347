# Sign-off of release 3.3 at the specification's 80 MHz (12.5 ns): the
# register crossing mended in metal on release 3.2's layout, which is built
# and closed at 90 MHz
include = ["signoff/marabou_pcc.limits.toml", "signoff/marabou_pcc_block.toml"]
# The patched RTL
design = "eco/design.json"

[files]
synth = "build/eco3/synth/marabou_pcc.v"
def = "build/flow/results/sky130hd/marabou_pcc/eco3/6_final.def"
gds = "build/flow/results/sky130hd/marabou_pcc/eco3/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "12.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Power at the workload: release 2.2's power less a tenth of its logic power
# at 12.5 ns (run power-1; doc/plan.rst, Release 3.0)
[[goal]]
figure = "power_mw"
max = 121.73

# Release 3.2's layout: a change in mcon, met1 to met4 and via to via3
# only. The cells and fill, and with them every device layer, are held by
# base_layers, and via4 and met5 by layers. li1 is not listed, since every
# new pin connection is an mcon via whose li1 square lies on the cell's pin.
[frozen]
start = "build/flow/results/sky130hd/marabou_pcc/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "A metal-only change on release 3.2's routed base: only mcon, met1 to met4 and via to via3 may change."

# The change's own targets: no cell added, removed, resized or moved, and
# at most 20 nets routed again (the 8 that it joins and the held nets that
# the route may free round them)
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
max = 20

# Spare input bits
[[allow]]
what = "unread_input"
names = ["coef_data[14]", "coef_data[15]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[45]", "coef_data[46]", "coef_data[47]", "coef_data[61]", "coef_data[62]", "coef_data[63]", "coef_data[77]", "coef_data[78]", "coef_data[79]", "coef_data[93]", "coef_data[94]", "coef_data[95]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "Bits 15:13 of every coefficient but the frame marker (bit 13 of coefficient 0) are specified as ignored, so the block reads only the gain, the mask bit and the marker."

# The other runs of the testbench: four marker runs, three stall runs, two
# more seeds of the reset and backpressure tests, and the reset test's exit
# cases alone at another reg_clk period. The design's bench holds twelve
# runs, as many as the sign-off takes, so these stand here. They run at every
# sign-off and in make signoff, but do not count at a release.
[[extra_bench]]
top = "marabou_pcc_tb"
files = ["tb/marabou_pcc_tb.sv"]
plusargs = ["+test=resets +seed=11 +reg_period_ns=49.8 +reg_phase_ns=3.9", "+test=backpressure +seed=12 +geometry_bottom=04567 +geometry_top=03210 +reg_phase_ns=31.1", "+test=marker_aligned +seed=21", "+test=marker_reset +seed=22", "+test=marker_restart +seed=23", "+test=marker_clear +seed=25", "+test=stall_edges +seed=31", "+test=stall_ends +seed=32", "+test=stall_workload +seed=34 +reg_period_ns=49.7", "+test=reset_exit +seed=13 +reg_period_ns=49.8"]
