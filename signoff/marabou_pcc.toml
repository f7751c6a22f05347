# Sign-off at the specification's 80 MHz (12.5 ns), on the layout that is
# built and closed at 90 MHz
include = ["signoff/marabou_pcc.limits.toml", "signoff/marabou_pcc_block.toml"]
design = "design.json"

[files]
synth = "build/synth/marabou_pcc.v"
def = "build/flow/results/sky130hd/marabou_pcc/base/6_final.def"
gds = "build/flow/results/sky130hd/marabou_pcc/base/6_final.gds"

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

# Spare input bits
[[allow]]
what = "unread_input"
names = ["coef_data[14]", "coef_data[15]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[45]", "coef_data[46]", "coef_data[47]", "coef_data[61]", "coef_data[62]", "coef_data[63]", "coef_data[77]", "coef_data[78]", "coef_data[79]", "coef_data[93]", "coef_data[94]", "coef_data[95]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "Bits 15:13 of every coefficient but the frame marker (bit 13 of coefficient 0) are specified as ignored, so the block reads only the gain, the mask bit and the marker."

# The other runs of the testbench: four marker runs, three stall runs and
# two more seeds of the reset and backpressure tests. The design's bench
# holds twelve runs, as many as the sign-off takes, so these stand here. They
# run at every sign-off and in make signoff, but do not count at a release.
[[extra_bench]]
top = "marabou_pcc_tb"
files = ["tb/marabou_pcc_tb.sv"]
plusargs = ["+test=resets +seed=11 +reg_period_ns=49.8 +reg_phase_ns=3.9", "+test=backpressure +seed=12 +geometry_bottom=04567 +geometry_top=03210 +reg_phase_ns=31.1", "+test=marker_aligned +seed=21", "+test=marker_reset +seed=22", "+test=marker_restart +seed=23", "+test=marker_clear +seed=25", "+test=stall_edges +seed=31", "+test=stall_ends +seed=32", "+test=stall_workload +seed=34 +reg_period_ns=49.7"]
