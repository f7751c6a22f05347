# Constraints, views and exceptions of the block, common to the sign-off at
# the specification's 80 MHz and at the grade's 90 MHz. The modes, with the
# core period that each configuration gives the functional SDC, stand in the
# configurations.

# Memory
# The layout reads a copy of the kit's LEF with a gate area on every input
# pin, so that antenna repair and the antenna check see the nets into it.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "The memory's Liberty limits these pins to 0.04 ns, the end of its tables, which no cell reaches at the slow corner. They are held to the SDC's 0.5 ns, the memory's own limit on its other inputs."

# Drivers and loads of the neighbours
[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["reg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = ["rst_n", "reg_rst_n"]
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name = ["pix_*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 30

[[timing.port]]
name = ["coef_*"]
driver = "sky130_fd_sc_hd__buf_8"
load_ff = 50

[[timing.port]]
name = ["out_*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 40

[[timing.port]]
name = ["test_mode"]
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = ["scan_en"]
driver = "sky130_fd_sc_hd__buf_8"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan budgets: half the core period each way in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asynchronous resets, each taken through its own two-flop synchronizer before it reaches any other register."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "Request and acknowledge levels of the register port's four-phase handshake, each through a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_regs.access_write", "u_regs.access_addr", "u_regs.access_wdata"]
reason = "The captured access is held from before the request level rises until the acknowledge level has fallen, and the core acts on it only once the synchronized request is high."

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "Read data is held while the acknowledge level is high, and reg_rdata loads it only on the synchronized acknowledge."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched into eight chains after global placement, so the synthesized netlist has the scan ports unconnected."

