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
marabou_pcc,cell_area_um2,311261
marabou_pcc,core_area_um2,2.57191e+06
marabou_pcc,die_area_um2,2.60688e+06
marabou_pcc,excepted_endpoints,606
marabou_pcc,exceptions,13
marabou_pcc,hold_slack_ns,0.098318
marabou_pcc,max_delays_ns,43.75
marabou_pcc,period_ns,12.5
marabou_pcc,power_mw,121.52
marabou_pcc,setup_slack_ns,1.93039
marabou_pcc,synth_cells,19501
marabou_pcc,timed_endpoints,20096
marabou_pcc,wire_length_um,1.66937e+06
marabou_pcc_90mhz,bench_frame_cycles,67082
marabou_pcc_90mhz,bench_gap_stall,255
marabou_pcc_90mhz,bench_gap_stall_adjacent_ascending,263
marabou_pcc_90mhz,bench_gap_stall_adjacent_descending,263
marabou_pcc_90mhz,bench_queue_depth,240
marabou_pcc_90mhz,bench_queue_depth_adjacent_ascending,478
marabou_pcc_90mhz,bench_queue_depth_adjacent_descending,479
marabou_pcc_90mhz,bench_row_latency,15
marabou_pcc_90mhz,bench_row_latency_late_coefficients,15
marabou_pcc_90mhz,bench_row_latency_malformed,15
marabou_pcc_90mhz,bench_row_latency_queue,15
marabou_pcc_90mhz,bench_row_latency_resets,15
marabou_pcc_90mhz,cell_area_um2,311261
marabou_pcc_90mhz,core_area_um2,2.57191e+06
marabou_pcc_90mhz,die_area_um2,2.60688e+06
marabou_pcc_90mhz,excepted_endpoints,606
marabou_pcc_90mhz,exceptions,13
marabou_pcc_90mhz,hold_slack_ns,0.098318
marabou_pcc_90mhz,max_delays_ns,41.6665
marabou_pcc_90mhz,period_ns,11.111
marabou_pcc_90mhz,power_mw,130.016
marabou_pcc_90mhz,setup_slack_ns,0.541388
marabou_pcc_90mhz,synth_cells,19501
marabou_pcc_90mhz,timed_endpoints,20096
marabou_pcc_90mhz,wire_length_um,1.66937e+06
marabou_pcc_eco2,bench_frame_cycles,67082
marabou_pcc_eco2,bench_gap_stall,255
marabou_pcc_eco2,bench_gap_stall_adjacent_ascending,263
marabou_pcc_eco2,bench_gap_stall_adjacent_descending,263
marabou_pcc_eco2,bench_queue_depth,240
marabou_pcc_eco2,bench_queue_depth_adjacent_ascending,478
marabou_pcc_eco2,bench_queue_depth_adjacent_descending,479
marabou_pcc_eco2,bench_row_latency,15
marabou_pcc_eco2,bench_row_latency_late_coefficients,15
marabou_pcc_eco2,bench_row_latency_malformed,15
marabou_pcc_eco2,bench_row_latency_queue,15
marabou_pcc_eco2,bench_row_latency_resets,15
marabou_pcc_eco2,cell_area_um2,323419
marabou_pcc_eco2,core_area_um2,2.57191e+06
marabou_pcc_eco2,die_area_um2,2.60688e+06
marabou_pcc_eco2,excepted_endpoints,606
marabou_pcc_eco2,exceptions,13
marabou_pcc_eco2,hold_slack_ns,0.074755
marabou_pcc_eco2,max_delays_ns,43.75
marabou_pcc_eco2,period_ns,12.5
marabou_pcc_eco2,power_mw,127.088
marabou_pcc_eco2,setup_slack_ns,1.578
marabou_pcc_eco2,synth_cells,19702
marabou_pcc_eco2,timed_endpoints,22570
marabou_pcc_eco2,wire_length_um,1.72456e+06
marabou_pcc_eco2_90mhz,bench_frame_cycles,67082
marabou_pcc_eco2_90mhz,bench_gap_stall,255
marabou_pcc_eco2_90mhz,bench_gap_stall_adjacent_ascending,263
marabou_pcc_eco2_90mhz,bench_gap_stall_adjacent_descending,263
marabou_pcc_eco2_90mhz,bench_queue_depth,240
marabou_pcc_eco2_90mhz,bench_queue_depth_adjacent_ascending,478
marabou_pcc_eco2_90mhz,bench_queue_depth_adjacent_descending,479
marabou_pcc_eco2_90mhz,bench_row_latency,15
marabou_pcc_eco2_90mhz,bench_row_latency_late_coefficients,15
marabou_pcc_eco2_90mhz,bench_row_latency_malformed,15
marabou_pcc_eco2_90mhz,bench_row_latency_queue,15
marabou_pcc_eco2_90mhz,bench_row_latency_resets,15
marabou_pcc_eco2_90mhz,cell_area_um2,323419
marabou_pcc_eco2_90mhz,core_area_um2,2.57191e+06
marabou_pcc_eco2_90mhz,die_area_um2,2.60688e+06
marabou_pcc_eco2_90mhz,excepted_endpoints,606
marabou_pcc_eco2_90mhz,exceptions,13
marabou_pcc_eco2_90mhz,hold_slack_ns,0.074755
marabou_pcc_eco2_90mhz,max_delays_ns,41.6665
marabou_pcc_eco2_90mhz,period_ns,11.111
marabou_pcc_eco2_90mhz,power_mw,136.282
marabou_pcc_eco2_90mhz,setup_slack_ns,0.189003
marabou_pcc_eco2_90mhz,synth_cells,19702
marabou_pcc_eco2_90mhz,timed_endpoints,22570
marabou_pcc_eco2_90mhz,wire_length_um,1.72456e+06
