// Mutant 5 holds the read data gate of a table copy's port 0 open. The lane reads
// table_data for a word two cycles after the word entered (valid[2] in the lane), and
// in those cycles the original and the mutant register must hold the same value. The
// macro's read data is free in every cycle.
module mutant5_bank (
  input logic        clk,
  input logic        reset_n,
  input logic        scan_en,
  input logic        in_valid,
  input logic        table_write,
  input logic [7:0]  address,
  input logic [31:0] write_data,
  input logic [31:0] dout0,
  input logic [31:0] dout1
);
  logic [31:0] rdata0;
  logic [31:0] mutant_rdata0;

  pcc_sram_cut u_copy (
    .clk (clk), .reset_n (reset_n), .scan_en (scan_en),
    .read0 (in_valid), .write0 (table_write), .wmask0 (4'hF), .addr0 (address), .wdata0 (write_data),
    .rdata0 (rdata0), .read1 (in_valid), .addr1 (address), .rdata1 (),
    .dout0_in (dout0), .dout1_in (dout1), .mutant_dout1_in (dout1),
    .mutant5_rdata0 (mutant_rdata0), .mutant17_rdata1 ()
  );

  // The lane's valid pipeline up to its table stage, with its reset
  logic [2:1] valid;
  always_ff @(posedge clk) begin
    if (!reset_n) valid <= '0;
    else          valid <= {valid[1], in_valid};
  end

  logic [1:0] edges = 2'd0;
  always_ff @(posedge clk) begin
    if (edges != 2'd3) edges <= edges + 2'd1;
  end

  always_comb begin
    if (edges >= 2'd2 && valid[2]) assert (rdata0 == mutant_rdata0);
  end
endmodule
