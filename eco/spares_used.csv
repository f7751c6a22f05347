# Spare pins that release 2.2 uses, with their nets. Written by make eco2_used_list from the
# ECO stage's connection report; the spare check holds the final layout to it.
instance,pin,net
spare_10_2_buf_4_0,A,eco2_stall_3
spare_10_2_buf_4_0,X,eco2_stall_4
spare_12_2_buf_4_0,A,eco2_stall_2
spare_12_2_buf_4_0,X,eco2_stall_3
spare_13_1_buf_4_0,A,eco2_stall_1
spare_13_1_buf_4_0,X,eco2_stall_2
spare_14_1_buf_4_0,A,spare_14_1_sdfxtp_1_0_q
spare_14_1_buf_4_0,X,eco2_stall_1
spare_14_1_sdfxtp_1_0,D,eco2_stall_set
spare_14_1_xor2_2_0,A,net658
spare_14_1_xor2_2_0,B,net15420
spare_14_1_xor2_2_0,X,eco2_stall_set
spare_1_2_buf_4_0,A,_01587_
spare_1_2_buf_4_0,X,eco2_status_write_n
spare_1_2_buf_4_1,A,net3920
spare_1_2_buf_4_1,X,eco2_wdata14
spare_2_2_a21oi_2_0,A1,eco2_stalled_quiet
spare_2_2_a21oi_2_0,A2,spare_2_2_hi
spare_2_2_a21oi_2_0,B1,_01533_
spare_2_2_a21oi_2_0,Y,eco2_stalled_next
spare_2_2_buf_4_0,A,net6556
spare_2_2_buf_4_0,X,eco2_status_select
spare_2_2_inv_2_0,A,eco2_wdata14
spare_2_2_inv_2_0,Y,eco2_wdata14_n
spare_2_2_mux2_2_0,A0,_01481_
spare_2_2_mux2_2_0,A1,spare_2_2_sedfxtp_1_0_q
spare_2_2_mux2_2_0,S,eco2_status_select
spare_2_2_mux2_2_0,X,eco2_read_data14_next
spare_2_2_nor2_2_0,A,eco2_stall_9
spare_2_2_nor2_2_0,B,_01533_
spare_2_2_nor2_2_0,Y,eco2_stalled_quiet
spare_2_2_o21ai_2_0,A1,eco2_status_write_n
spare_2_2_o21ai_2_0,A2,eco2_wdata14_n
spare_2_2_o21ai_2_0,B1,eco2_stalled_quiet
spare_2_2_o21ai_2_0,Y,eco2_stalled_load
spare_2_2_sedfxtp_1_0,D,eco2_stalled_next
spare_2_2_sedfxtp_1_0,DE,eco2_stalled_load
spare_3_2_buf_4_0,A,eco2_stall_8
spare_3_2_buf_4_0,X,eco2_stall_9
spare_5_2_buf_4_0,A,eco2_stall_7
spare_5_2_buf_4_0,X,eco2_stall_8
spare_6_2_buf_4_0,A,eco2_stall_6
spare_6_2_buf_4_0,X,eco2_stall_7
spare_7_1_buf_4_0,A,eco2_stall_5
spare_7_1_buf_4_0,X,eco2_stall_6
spare_9_1_buf_4_0,A,eco2_stall_4
spare_9_1_buf_4_0,X,eco2_stall_5
