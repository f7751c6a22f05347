// Mutant 17 holds read1 of a row bank at 1, so its macro reads in every cycle and the
// read data register loads in every cycle out of reset. Both macros hold the same
// contents, so the two read data are taken equal after a read of the original and are
// free in any other cycle. Two edges after that read both registers must agree.
module mutant17_bank (
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        read,
  input logic [7:0]  address,
  input logic        write,
  input logic [31:0] write_data,
  input logic [31:0] dout0,
  input logic [31:0] dout1,
  input logic [31:0] mutant_dout1
);
  logic [31:0] rdata1;
  logic [31:0] mutant_rdata1;

  pcc_sram_cut u_bank (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
    .read0 (1'b0), .write0 (write), .wmask0 (4'hF), .addr0 (address), .wdata0 (write_data), .rdata0 (),
    .read1 (read), .addr1 (address), .rdata1 (rdata1),
    .dout0_in (dout0), .dout1_in (dout1), .mutant_dout1_in (mutant_dout1),
    .mutant5_rdata0 (), .mutant17_rdata1 (mutant_rdata1)
  );

  // The reader's tags: macro_valid and read_valid, with their resets
  logic read_before;
  logic macro_valid;
  logic read_valid;
  always_ff @(posedge clk) begin
    read_before <= read;
    macro_valid <= reset_n ? read : 1'b0;
    read_valid  <= reset_n ? macro_valid : 1'b0;
  end

  always_comb begin
    if (read_before) assume (dout1 == mutant_dout1);
  end

  logic [1:0] edges = 2'd0;
  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges >= 2'd2 && read_valid) assert (rdata1 == mutant_rdata1);
  end
endmodule
