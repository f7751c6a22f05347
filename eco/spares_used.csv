# Spare pins that release 3.3 uses, with their nets. Written by make eco3_used_list from the
# ECO stage's connection report; the spare check holds the final layout to it.
instance,pin,net
spare_1_2_mux2_2_0,A0,_17681_
spare_1_2_mux2_2_0,A1,u_regs.u_request_sync.second
spare_1_2_mux2_2_0,S,u_regs.acknowledge
spare_1_2_mux2_2_0,X,eco3_acknowledge_next
