# Global route of the placed design, for its congestion

read_db $::env(FLOW_RESULTS)/3_place.odb
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion_place.rpt -allow_congestion -verbose
