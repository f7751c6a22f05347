// Scan shift through every chain of a layout netlist
`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam real PERIOD = 50.0;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic pix_sof = 1'b0;
  logic pix_eor = 1'b0;
  logic [95:0] pix_data = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [127:0] coef_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic [9:0] out_row;
  logic out_sof;
  logic out_last;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  marabou_pcc dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // Pattern
  // Each chain gets its own pseudo-random bit stream, so that a link that
  // crosses to another chain or skips a flop shows as a wrong bit.
  function automatic logic pattern(int chain, int index);
    logic [31:0] state;
    state = 32'h9e37_79b9 * (chain + 1) + 32'h85eb_ca6b * index;
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // Shift and compare
  // scan_in changes and scan_out is read at the falling edge. After k rising
  // edges, scan_out of a chain of length L shows bit k - L of its stream, and
  // the unknown power-up state before that.
  int length [CHAINS];
  int longest = 0;
  int errors = 0;
  int cycle = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      scan_in[chain] = pattern(chain, 0);
    end

    while (cycle < 2 * longest + 32) begin
      @(negedge clk);
      cycle++;
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          if (scan_out[chain] !== 1'bx) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d: scan_out is %b after %0d shifts, before the stream can arrive",
                       chain, scan_out[chain], cycle);
            end
          end
        end else begin
          expected = pattern(chain, cycle - length[chain]);
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20) begin
              $display("chain %0d: scan_out is %b after %0d shifts, expected bit %0d of the stream (%b)",
                       chain, scan_out[chain], cycle, cycle - length[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared", chain, length[chain], cycle - length[chain] + 1);
    end
    if (errors != 0) begin
      $error("scan shift: %0d mismatches", errors);
    end else begin
      $display("scan shift: PASS");
    end
    $finish;
  end

endmodule
