# ECO 1 netlist change on the routed layout of release 1.0
#
# Cells are added to the routed netlist and joined to its nets, which keep
# the names of the released database. Register names follow the new
# synthesis, so that the equivalence checks match them. Each cell is placed
# on free sites next to the cell (or pin) named as near. A new register
# takes the clock leaf of the nearest flop under the clock root of the
# register named as its clock, and shifts in ahead of that flop.
# scripts/eco_patch.py proves the next state of every added and changed
# register against the new synthesis before the layout is touched.

# Frame marker beside each coefficient queue entry
# The marker bit gets an input buffer at its pin, as every other input has.

[[cell]]
name = "eco1_u_marker_input"
master = "sky130_fd_sc_hd__buf_2"
near = "PIN coef_data[13]"
pins = { A = "coef_data[13]", X = "eco1_n_marker_input" }

[[cell]]
name = "u_input.coef_marker[0]$_DFFE_PP_"
master = "sky130_fd_sc_hd__sedfxtp_1"
near = "u_input.coef_entry[0][0]$_DFFE_PP_"
clock = "u_input.coef_entry[0][0]$_DFFE_PP_"
pins = { D = "eco1_n_marker_input", DE = "_15280_", Q = "u_input.coef_marker[0]" }

[[cell]]
name = "u_input.coef_marker[1]$_DFFE_PP_"
master = "sky130_fd_sc_hd__sedfxtp_1"
near = "u_input.coef_entry[1][0]$_DFFE_PP_"
clock = "u_input.coef_entry[1][0]$_DFFE_PP_"
pins = { D = "eco1_n_marker_input", DE = "net14667", Q = "u_input.coef_marker[1]" }

# Marker of the head entry

[[cell]]
name = "eco1_u_head_marker"
master = "sky130_fd_sc_hd__mux2_1"
near = "u_input.coef_entry[0][0]$_DFFE_PP_"
pins = { A0 = "u_input.coef_marker[0]", A1 = "u_input.coef_marker[1]", S = "u_input.coef_read", X = "eco1_n_head_marker" }

# Row 0, word 0
# The released netlist already decodes zero on parts of the position:
# _01250_ row[3:0], _01246_ row[5:4], _01256_ row[8:6] and word[0],
# _01251_ word[4:3] and _01252_ word[6:5].

[[cell]]
name = "eco1_u_word_zero"
master = "sky130_fd_sc_hd__nor3_1"
near = "u_input.word[0]$_DFFE_PP_"
pins = { A = "u_input.word[1]", B = "u_input.word[2]", C = "u_input.word[7]", Y = "eco1_n_word_zero" }

[[cell]]
name = "eco1_u_row_zero"
master = "sky130_fd_sc_hd__nand3_1"
near = "u_input.row[0]$_DFFE_PP_"
pins = { A = "_01250_", B = "_01246_", C = "_01256_", Y = "eco1_n_row_nonzero" }

[[cell]]
name = "eco1_u_word_zero_upper"
master = "sky130_fd_sc_hd__nand3_1"
near = "u_input.word[0]$_DFFE_PP_"
pins = { A = "_01251_", B = "_01252_", C = "eco1_n_word_zero", Y = "eco1_n_word_nonzero" }

[[cell]]
name = "eco1_u_frame_first"
master = "sky130_fd_sc_hd__nor2_1"
near = "u_input.word[0]$_DFFE_PP_"
pins = { A = "eco1_n_row_nonzero", B = "eco1_n_word_nonzero", Y = "eco1_n_frame_first" }

# Alignment request
# _15261_ is the coefficient pop out of reset.

[[cell]]
name = "eco1_u_marker_differs"
master = "sky130_fd_sc_hd__xor2_1"
near = "u_input.coef_read$_DFF_P_"
pins = { A = "eco1_n_head_marker", B = "eco1_n_frame_first", X = "eco1_n_marker_differs" }

[[cell]]
name = "eco1_u_align_request"
master = "sky130_fd_sc_hd__and3_1"
near = "u_input.coef_read$_DFF_P_"
pins = { A = "u_regs.marker", B = "_15261_", C = "eco1_n_marker_differs", X = "eco1_n_align_request" }

[[cell]]
name = "u_input.align_set$_DFF_P_"
master = "sky130_fd_sc_hd__sdfxtp_1"
near = "u_input.coef_read$_DFF_P_"
clock = "u_input.error_set[0]$_SDFF_PP0_"
pins = { D = "eco1_n_align_request", Q = "u_input.align_set" }

# CONTROL.MARKER
# _15722_ is low for a CONTROL write and _00710_ is the core reset.

[[cell]]
name = "eco1_u_marker_load"
master = "sky130_fd_sc_hd__nor3b_1"
near = "u_regs.hold$_DFFE_PP_"
pins = { A = "_00710_", B = "_15722_", C_N = "u_regs.access_wdata[1]", Y = "eco1_n_marker_load" }

[[cell]]
name = "eco1_u_marker_next"
master = "sky130_fd_sc_hd__a21o_1"
near = "u_regs.hold$_DFFE_PP_"
pins = { A1 = "u_regs.marker", A2 = "_15722_", B1 = "eco1_n_marker_load", X = "eco1_n_marker_next" }

[[cell]]
name = "u_regs.marker$_DFFE_PP_"
master = "sky130_fd_sc_hd__sdfxtp_1"
near = "u_regs.hold$_DFFE_PP_"
clock = "u_regs.hold$_DFFE_PP_"
pins = { D = "eco1_n_marker_next", Q = "u_regs.marker" }

# STATUS.COEF_ALIGN
# _01569_ is low for a STATUS write and net8510 is the core reset, as the
# other flags use them.

[[cell]]
name = "eco1_u_align_keep"
master = "sky130_fd_sc_hd__nand2b_1"
near = "u_regs.flags[4]$_DFF_P_"
pins = { A_N = "_01569_", B = "u_regs.access_wdata[13]", Y = "eco1_n_align_keep" }

[[cell]]
name = "eco1_u_align_flag"
master = "sky130_fd_sc_hd__a21oi_1"
near = "u_regs.flags[4]$_DFF_P_"
pins = { A1 = "u_regs.flags[5]", A2 = "eco1_n_align_keep", B1 = "u_input.align_set", Y = "eco1_n_align_flag_n" }

[[cell]]
name = "eco1_u_align_next"
master = "sky130_fd_sc_hd__nor2_1"
near = "u_regs.flags[4]$_DFF_P_"
pins = { A = "net8510", B = "eco1_n_align_flag_n", Y = "eco1_n_align_next" }

[[cell]]
name = "u_regs.flags[5]$_DFF_P_"
master = "sky130_fd_sc_hd__sdfxtp_1"
near = "u_regs.flags[4]$_DFF_P_"
clock = "u_regs.flags[4]$_DFF_P_"
pins = { D = "eco1_n_align_next", Q = "u_regs.flags[5]" }

# Read data
# The read multiplexer gives 0 in bit 1 of CONTROL and bit 13 of STATUS, so
# the new bits are ORed in. _01375_ and _01234_ select CONTROL (as for HOLD
# in bit 0), _01373_ selects STATUS.

[[cell]]
name = "eco1_u_read_marker"
master = "sky130_fd_sc_hd__a31o_1"
near = "u_regs.read_data[1]$_DFFE_PP_"
pins = { A1 = "u_regs.marker", A2 = "_01375_", A3 = "_01234_", B1 = "_01415_", X = "eco1_n_read_data_1" }

[[cell]]
name = "eco1_u_read_align"
master = "sky130_fd_sc_hd__a21o_1"
near = "u_regs.read_data[13]$_DFFE_PP_"
pins = { A1 = "u_regs.flags[5]", A2 = "_01373_", B1 = "_01481_", X = "eco1_n_read_data_13" }

[[reconnect]]
cell = "u_regs.read_data[1]$_DFFE_PP_"
pin = "D"
net = "eco1_n_read_data_1"

[[reconnect]]
cell = "u_regs.read_data[13]$_DFFE_PP_"
pin = "D"
net = "eco1_n_read_data_13"
