// Control outputs stay known after reset, from an all-unknown start
`timescale 1ns/1ps

module fourstate_tb;
  localparam int LANES = 8;
  localparam int WORDS = (1024 + LANES - 1) / LANES;
  localparam int IDLE_CYCLES = 300;
  localparam int TRAFFIC_ROWS = 2;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_TABLE = 16'h0100;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic pix_sof = 1'b0;
  logic pix_eor = 1'b0;
  logic [LANES*12-1:0] pix_data = '0;
  logic coef_valid = 1'b0;
  logic coef_ready;
  logic [LANES*16-1:0] coef_data = '0;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [127:0] out_data;
  logic [9:0] out_row;
  logic out_sof;
  logic out_last;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  marabou_pcc dut (.*);

  // Clocks
  // The register clock is offset so that none of its edges meets a clk edge.
  always #6.25 clk = ~clk;

  initial begin
    #3.1;
    forever #25.0 reg_clk = ~reg_clk;
  end

  // Control outputs
  // From the end of the reset pulse on, every control output is read at each
  // falling edge of clk and must be 0 or 1.
  bit checking = 1'b0;
  int errors = 0;
  longint cycle = 0;

  int unknown_cycles [string];

  task automatic known(input string name, input logic [9:0] value);
    if ($isunknown(value)) begin
      errors++;
      unknown_cycles[name]++;
      if (errors <= 20) begin
        $display("%0t cycle %0d: %s is %b", $time, cycle, name, value);
      end
    end
  endtask

  int output_words = 0;

  always @(posedge clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      output_words++;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      known("pix_ready", 10'(pix_ready));
      known("coef_ready", 10'(coef_ready));
      known("out_valid", 10'(out_valid));
      known("out_sof", 10'(out_sof));
      known("out_last", 10'(out_last));
      known("out_row", out_row);
      known("reg_ack", 10'(reg_ack));
      known("scan_out", 10'(scan_out));
    end
  end

  // Register access, four-phase
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("%0t: no acknowledge for address %h", $time, address);
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Pixel and coefficient words
  // Both streams run side by side, one word a cycle while ready, with a
  // start of frame on the first word and an end of row on each row's last.
  task automatic send_rows(input int rows);
    int pixel_words = 0;
    int coefficient_words = 0;
    int cycles = 0;
    while ((pixel_words < rows * WORDS || coefficient_words < rows * WORDS) && cycles < 8 * rows * WORDS) begin
      cycles++;
      @(negedge clk);
      pix_valid = pixel_words < rows * WORDS;
      pix_sof = pixel_words == 0;
      pix_eor = pixel_words % WORDS == WORDS - 1;
      for (int lane = 0; lane < LANES; lane++) begin
        pix_data[lane*12 +: 12] = 12'((pixel_words * 37 + lane * 131) % 4096);
      end
      coef_valid = coefficient_words < rows * WORDS;
      for (int lane = 0; lane < LANES; lane++) begin
        coef_data[lane*16 +: 16] = 16'h0400 + 16'(lane);
      end
      @(posedge clk);
      if (pix_valid && pix_ready === 1'b1) begin
        pixel_words++;
      end
      if (coef_valid && coef_ready === 1'b1) begin
        coefficient_words++;
      end
    end
    if (pixel_words < rows * WORDS || coefficient_words < rows * WORDS) begin
      errors++;
      $display("%0t: %0d pixel and %0d coefficient words of %0d taken", $time, pixel_words,
               coefficient_words, rows * WORDS);
    end
    @(negedge clk);
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_eor = 1'b0;
    coef_valid = 1'b0;
  endtask

  initial begin
    // Both resets for 250 ns, longer than the 200 ns minimum
    #250.0;
    checking = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // A little traffic
    access(1'b0, ADDR_ID, '0);
    access(1'b1, ADDR_TABLE, 32'h0010_0100);
    access(1'b0, ADDR_TABLE, '0);
    access(1'b1, ADDR_CONTROL, '0);
    fork
      send_rows(TRAFFIC_ROWS);
      access(1'b0, ADDR_STATUS, '0);
    join
    repeat (IDLE_CYCLES) @(negedge clk);
    access(1'b0, ADDR_STATUS, '0);
    if ($isunknown(reg_rdata)) begin
      errors++;
      $display("%0t: STATUS reads %b", $time, reg_rdata);
    end else begin
      $display("STATUS reads %h", reg_rdata);
    end
    repeat (20) @(negedge clk);

    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d cycles", name, unknown_cycles[name]);
    end
    $display("%0d output words", output_words);
    if (errors != 0) begin
      $error("four-state: %0d unknown control outputs or failed accesses", errors);
    end else begin
      $display("four-state: PASS after %0d cycles", cycle);
    end
    $finish;
  end

  // Guard
  initial begin
    #1ms;
    $error("four-state: time-out");
    $finish;
  end

endmodule
