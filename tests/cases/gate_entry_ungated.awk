# Puts output queue entry 3's bit 5 on the free-running clock, off its gate
/u_remap\.queue_data\[3\]\[5\]\$_DFF_P_ / { found = 1 }
found && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(clk)"); found = 0; changed++ }
{ print }
END { if (changed != 1) exit 1 }
