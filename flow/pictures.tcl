# Pictures of the placed design and its global-route congestion

set pictures $::env(FLOW_DIR)/pictures
file mkdir $pictures

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(FLOW_RESULTS)/3_place.def

save_image -width 2000 $pictures/placed.png
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $pictures/placed_cells.png

# Congestion by the open router, on the same layer settings as the flow
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion
save_image -width 2000 -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $pictures/congestion.png
