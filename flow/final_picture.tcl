# Picture of the routed design

set pictures $::env(FLOW_DIR)/pictures
file mkdir $pictures

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_RESULTS)/6_final.def

save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $pictures/routed.png
