// Stand-in for the kit's clock gate cell. No flop of a proof copy is clocked
// through it (gates_as_enables.py moves them onto clk), so only its pins matter.
module sky130_fd_sc_hd__sdlclkp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule
