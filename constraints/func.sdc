# Marabou-PCC functional mode

# Core clock period
# The one place where it stands. The layout is built and closed at 11.111 ns
# (90 MHz). The sign-off configuration at the specification's 80 MHz sets
# CORE_PERIOD_NS to 12.5 and times the same layout there. Every bound below
# that follows the core clock is written from this figure.
if {[info exists ::env(CORE_PERIOD_NS)]} {
    set core_period $::env(CORE_PERIOD_NS)
} else {
    set core_period 11.111
}
set core_half_period [expr {$core_period / 2.0}]

# Clocks
create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Test inputs
# test_mode is 0 in functional operation, so the clock mux gives the register
# port reg_clk and both reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional operation, so each clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The timer's clock network ignores case analysis and would count core_clk at
# the register port's flops through the mux input that test_mode leaves unused.
# That input's arc is cut in this mode.
set_disable_timing -from A1 -to X [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" *u_reg_clock*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The memory has a typical view only, so its slow and fast corners are
# estimates and take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Clocks and resets from the chip
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports reg_clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {rst_n reg_rst_n}]

# Pixel input
# The link receivers abut the west edge and drive from their own registers.
# pix_ready fans out to their eight lane buffers over a short route.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {pix_valid pix_sof pix_eor pix_data*}]
set_load 0.030 [get_ports pix_ready]

# Coefficients
# The DRAM reader sits across the die, so the chip repeats this bus. A strong
# repeater drives each input, and coef_ready sees a long route to the first one.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports {coef_valid coef_data*}]
set_load 0.050 [get_ports coef_ready]

# Output
# The framer abuts the east edge and takes every output into a register.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports out_ready]
set_load 0.020 [get_ports {out_valid out_data* out_row* out_sof out_last}]

# Register port
# The chip's control bus is slow and driven by small cells, and its wires run
# some way to the controller.
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_load 0.040 [get_ports {reg_ack reg_rdata*}]

# Test
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports test_mode]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_8 -pin X [get_ports scan_en]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports scan_in*]
set_load 0.020 [get_ports scan_out*]

# Port budgets, from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

set pixel_inputs [get_ports {pix_valid pix_sof pix_eor pix_data*}]
set_input_delay {*}$core -max 5.0 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 5.0 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

set coefficient_inputs [get_ports {coef_valid coef_data*}]
set_input_delay {*}$core -max 6.25 $coefficient_inputs
set_input_delay {*}$core -min 0.0 $coefficient_inputs
set_output_delay {*}$core -max 6.25 [get_ports coef_ready]
set_output_delay {*}$core -min 0.0 [get_ports coef_ready]

set outputs [get_ports {out_valid out_data* out_row* out_sof out_last}]
set_input_delay {*}$core -max 5.6 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set_output_delay {*}$core -max 5.6 $outputs
set_output_delay {*}$core -min 0.0 $outputs

set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 20.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 20.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# The scan ends carry nothing in functional operation, but the first and last
# flop of each chain still run on clk, so they get half a period each way.
set_input_delay {*}$core -max $core_half_period [get_ports scan_in*]
set_input_delay {*}$core -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core -max $core_half_period [get_ports scan_out*]
set_output_delay {*}$core -min 0.0 [get_ports scan_out*]

# Register port crossing
# Request and acknowledge cross as levels through two-flop synchronizers, and
# address, write data and read data are held until the level that qualifies
# them has passed both flops. Every path between the two clocks is bounded to
# one core period, so the held data settles first. The clocks have no fixed
# phase, so their hold checks mean nothing and are dropped.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same bound and reason in the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
# No hold check between clocks without a fixed phase.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# No hold check between clocks without a fixed phase.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Resets
# rst_n is asynchronous and reaches only the first flop of the core reset
# synchronizer. Half a core period is left to the chip's reset network, which
# keeps entry and exit on the third clock edge. Hold means nothing here. The
# zero input delays only give the ports an arrival, and the bounds below
# replace them.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency $core_half_period -from [get_ports rst_n] -to [get_clocks core_clk]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n likewise reaches only the register port's reset synchronizer, and
# gets half a reg_clk period.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports reg_rst_n] -to [get_clocks reg_clk]
# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports reg_rst_n]

# Slew limit
# The memory's Liberty limits address and mask slew to 0.04 ns, the end of its
# tables, which no cell meets at the slow corner. The flow reads a copy of the
# view without that limit, and every pin is held to 0.5 ns instead, which is
# the memory's own limit on its other inputs.
set_max_transition 0.5 [current_design]
