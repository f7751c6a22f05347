include = ["signoff/marabou_pcc.limits.toml", "signoff/marabou_pcc_block.toml"]
design = "design.json"

[files]
synth = "build/synth/marabou_pcc.v"
def = "build/flow/results/sky130hd/marabou_pcc/base/6_final.def"
gds = "build/flow/results/sky130hd/marabou_pcc/base/6_final.gds"

# Spare input bits
[[allow]]
what = "unread_input"
names = ["coef_data[13]", "coef_data[14]", "coef_data[15]", "coef_data[29]", "coef_data[30]", "coef_data[31]", "coef_data[45]", "coef_data[46]", "coef_data[47]", "coef_data[61]", "coef_data[62]", "coef_data[63]", "coef_data[77]", "coef_data[78]", "coef_data[79]", "coef_data[93]", "coef_data[94]", "coef_data[95]", "coef_data[109]", "coef_data[110]", "coef_data[111]", "coef_data[125]", "coef_data[126]", "coef_data[127]"]
reason = "Bits 15:13 of every coefficient are specified as ignored, so the block reads only the gain and the mask bit."
