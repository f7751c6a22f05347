read_slang clock_gate_cell.sv pcc_clock_gate.sv pcc_remap.sv pcc_remap_masked.sv --top pcc_remap --top pcc_remap_masked
proc
memory
opt_clean

# The combinational nets listed differ by design while in_valid is 0, so
# they are not paired; every register and output is.
equiv_make -blacklist mutant17_remap.blacklist pcc_remap pcc_remap_masked equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
