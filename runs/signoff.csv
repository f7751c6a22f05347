name,figure,value
marabou_pcc,bench_frame_cycles,67082
marabou_pcc,bench_gap_stall,255
marabou_pcc,bench_gap_stall_adjacent_ascending,263
marabou_pcc,bench_gap_stall_adjacent_descending,263
marabou_pcc,bench_queue_depth,240
marabou_pcc,bench_queue_depth_adjacent_ascending,478
marabou_pcc,bench_queue_depth_adjacent_descending,479
marabou_pcc,bench_row_latency,15
marabou_pcc,bench_row_latency_late_coefficients,15
marabou_pcc,bench_row_latency_malformed,15
marabou_pcc,bench_row_latency_queue,15
marabou_pcc,bench_row_latency_resets,15
marabou_pcc,cell_area_um2,313284
marabou_pcc,core_area_um2,2.57191e+06
marabou_pcc,die_area_um2,2.60688e+06
marabou_pcc,excepted_endpoints,612
marabou_pcc,exceptions,13
marabou_pcc,hold_slack_ns,0.096971
marabou_pcc,max_delays_ns,43.75
marabou_pcc,period_ns,12.5
marabou_pcc,power_mw,126.301
marabou_pcc,setup_slack_ns,0.977845
marabou_pcc,synth_cells,18245
marabou_pcc,timed_endpoints,22396
marabou_pcc,wire_length_um,1.64699e+06
marabou_pcc_eco1,bench_frame_cycles,67082
marabou_pcc_eco1,bench_gap_stall,255
marabou_pcc_eco1,bench_gap_stall_adjacent_ascending,263
marabou_pcc_eco1,bench_gap_stall_adjacent_descending,263
marabou_pcc_eco1,bench_queue_depth,240
marabou_pcc_eco1,bench_queue_depth_adjacent_ascending,478
marabou_pcc_eco1,bench_queue_depth_adjacent_descending,479
marabou_pcc_eco1,bench_row_latency,15
marabou_pcc_eco1,bench_row_latency_late_coefficients,15
marabou_pcc_eco1,bench_row_latency_malformed,15
marabou_pcc_eco1,bench_row_latency_queue,15
marabou_pcc_eco1,bench_row_latency_resets,15
marabou_pcc_eco1,cell_area_um2,313768
marabou_pcc_eco1,core_area_um2,2.57191e+06
marabou_pcc_eco1,die_area_um2,2.60688e+06
marabou_pcc_eco1,excepted_endpoints,616
marabou_pcc_eco1,exceptions,13
marabou_pcc_eco1,hold_slack_ns,0.086491
marabou_pcc_eco1,max_delays_ns,43.75
marabou_pcc_eco1,period_ns,12.5
marabou_pcc_eco1,power_mw,126.543
marabou_pcc_eco1,setup_slack_ns,0.97798
marabou_pcc_eco1,synth_cells,18404
marabou_pcc_eco1,timed_endpoints,22420
marabou_pcc_eco1,wire_length_um,1.65606e+06
