read_slang clock_gate_cell.sv pcc_clock_gate.sv pcc_input.sv --top pcc_input -G LANES=8
prep -top pcc_input
flatten
chformal -remove

# The buffers' contents are cut out and left free, as split must hold for any.
delete t:$mem_v2
opt_clean
async2sync
sat -seq 1 -prove split 1'b0 -verify -show split
