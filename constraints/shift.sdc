# Marabou-PCC scan shift mode

# Clock
create_clock -name shift_clk -period 50.0 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# test_mode is 1 in scan test, so the clock mux puts the register port's flops
# on clk and both reset synchronizers pass their reset pin straight through.
set_case_analysis 1 [get_ports test_mode]
# scan_en is 1 while the chains shift, so every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory has a typical view only, so its slow and fast corners are
# estimates and take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Drivers and loads, as in functional mode
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports reg_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_n reg_rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {pix_valid pix_sof pix_eor pix_data*}]
set_load 0.030 [get_ports pix_ready]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports {coef_valid coef_data*}]
set_load 0.050 [get_ports coef_ready]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports out_ready]
set_load 0.020 [get_ports {out_valid out_data* out_row* out_sof out_last}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_load 0.040 [get_ports {reg_ack reg_rdata*}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports test_mode]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports scan_in*]
set_load 0.020 [get_ports scan_out*]

# Port budgets, from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# The tester drives the scan ends through the chip's pads, so 20 ns of the
# 50 ns period is left outside in each direction.
set_input_delay {*}$shift -max 20.0 [get_ports scan_in*]
set_input_delay {*}$shift -min 0.0 [get_ports scan_in*]
set_output_delay {*}$shift -max 20.0 [get_ports scan_out*]
set_output_delay {*}$shift -min 0.0 [get_ports scan_out*]

# In scan test the tester drives every other pin in step with clk as well,
# resets included, since their synchronizers are bypassed. They get the scan
# ends' budget. reg_clk is left unused by the clock mux here and is treated
# like the rest.
set other_inputs [get_ports {reg_clk rst_n reg_rst_n pix_valid pix_sof pix_eor pix_data* coef_valid coef_data* out_ready reg_req reg_write reg_addr* reg_wdata*}]
set other_outputs [get_ports {pix_ready coef_ready out_valid out_data* out_row* out_sof out_last reg_ack reg_rdata*}]
set_input_delay {*}$shift -max 20.0 $other_inputs
set_input_delay {*}$shift -min 0.0 $other_inputs
set_output_delay {*}$shift -max 20.0 $other_outputs
set_output_delay {*}$shift -min 0.0 $other_outputs

# Slew limit
# The memory's Liberty limits address and mask slew to 0.04 ns, the end of its
# tables, which no cell meets at the slow corner. The flow reads a copy of the
# view without that limit, and every pin is held to 0.5 ns instead, which is
# the memory's own limit on its other inputs.
set_max_transition 0.5 [current_design]
