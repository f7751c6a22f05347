// An earlier release and the RTL under test (head) side by side on one random stimulus. By default
// MARKER stays 0 and every output is compared. MARKER_TRAFFIC sets MARKER at random and clears STATUS bit 14
// (STALLED) at random, for an earlier release with both; WITHOUT_STALLED leaves bit 14 of reg_rdata out of
// the comparison, for a release before STALLED.
// MID_ROW_SOF also puts pix_sof on a later word of one of the first 64 rows in up to half of the frames.
// RESETS_BETWEEN_ACCESSES gives rst_n only while no register access is in flight, for a pair of releases
// whose register crossings differ only where a core reset meets an access.
`timescale 1ns/1ps

module lockstep_tb;
  localparam int LANES = 8;
  localparam int W = (1024 + LANES - 1) / LANES;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam int STALLED = 14;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h0003;
  localparam logic [15:0] ADDR_GEOMETRY_BOTTOM = 16'h0010;
  localparam logic [15:0] ADDR_GEOMETRY_TOP = 16'h0011;
  localparam logic [15:0] ADDR_TABLE = 16'h0100;

  // Shared inputs
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pix_valid = 1'b0;
  logic pix_sof = 1'b0;
  logic pix_eor = 1'b0;
  logic [LANES*12-1:0] pix_data = '0;
  logic coef_valid = 1'b0;
  logic [LANES*16-1:0] coef_data = '0;
  logic out_ready = 1'b0;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // Outputs of release 1.0 (old_) and of head (new_)
  logic old_pix_ready, new_pix_ready;
  logic old_coef_ready, new_coef_ready;
  logic old_out_valid, new_out_valid;
  logic [127:0] old_out_data, new_out_data;
  logic [9:0] old_out_row, new_out_row;
  logic old_out_sof, new_out_sof;
  logic old_out_last, new_out_last;
  logic old_reg_ack, new_reg_ack;
  logic [31:0] old_reg_rdata, new_reg_rdata;
  logic [7:0] old_scan_out, new_scan_out;

  release_marabou_pcc u_release (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_ready(old_pix_ready), .pix_sof(pix_sof), .pix_eor(pix_eor), .pix_data(pix_data),
    .coef_valid(coef_valid), .coef_ready(old_coef_ready), .coef_data(coef_data),
    .out_valid(old_out_valid), .out_ready(out_ready), .out_data(old_out_data), .out_row(old_out_row),
    .out_sof(old_out_sof), .out_last(old_out_last),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_ack(old_reg_ack), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(old_reg_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(old_scan_out)
  );

  marabou_pcc u_head (
    .clk(clk), .rst_n(rst_n),
    .pix_valid(pix_valid), .pix_ready(new_pix_ready), .pix_sof(pix_sof), .pix_eor(pix_eor), .pix_data(pix_data),
    .coef_valid(coef_valid), .coef_ready(new_coef_ready), .coef_data(coef_data),
    .out_valid(new_out_valid), .out_ready(out_ready), .out_data(new_out_data), .out_row(new_out_row),
    .out_sof(new_out_sof), .out_last(new_out_last),
    .reg_clk(reg_clk), .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_ack(new_reg_ack), .reg_write(reg_write),
    .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(new_reg_rdata),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(new_scan_out)
  );

  // Run options
  int seed = 1;
  longint run_cycles = 150_000;
  real clk_period = 12.5;
  real reg_period = 50.0;
  real reg_phase = 0.0;

  // Clocks
  // The register clock's period and phase are drawn from the seed. An edge of
  // it that would come within 0.3 ns of a clk edge is moved 0.6 ns later, so
  // that the two blocks never see a tie at a synchronizer.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($urandom(seed));
    reg_period = 45.0 + $urandom_range(10000) / 1000.0;
    reg_phase = 1.0 + $urandom_range(40000) / 1000.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        realtime next;
        real offset;
        next = reg_phase;
        forever begin
          offset = next - clk_period / 2.0 * $floor(next / (clk_period / 2.0));
          if (offset < 0.3 || offset > clk_period / 2.0 - 0.3) #(next + 0.6 - $realtime);
          else #(next - $realtime);
          reg_clk = ~reg_clk;
          next = next + reg_period / 2.0;
        end
      end
    join
  end

  // Comparison
  // Every output is compared at each falling edge of either clock from the end
  // of the first reset on. Two are left out while the interface leaves them
  // undefined: out_data until the first word with out_valid (nothing has been
  // written to its registers yet), and reg_rdata until the first read has
  // completed (it has no reset).
  bit comparing = 0;
  bit data_known = 0;
  bit rdata_known = 0;
  longint compared = 0;
  longint mismatches = 0;
  int errors = 0;
  longint cycle = 0;

  task automatic mismatch(input string port, input logic [127:0] old_value, input logic [127:0] new_value);
    mismatches++;
    if (mismatches <= 20)
      $display("MISMATCH at %0.3f ns, cycle %0d: %s release %h, head %h", $realtime, cycle, port, old_value,
               new_value);
  endtask

  task automatic compare_outputs();
    if (!comparing) return;
    compared++;
    if (old_pix_ready !== new_pix_ready) mismatch("pix_ready", old_pix_ready, new_pix_ready);
    if (old_coef_ready !== new_coef_ready) mismatch("coef_ready", old_coef_ready, new_coef_ready);
    if (old_out_valid !== new_out_valid) mismatch("out_valid", old_out_valid, new_out_valid);
    if (data_known && old_out_data !== new_out_data) mismatch("out_data", old_out_data, new_out_data);
    if (old_out_row !== new_out_row) mismatch("out_row", old_out_row, new_out_row);
    if (old_out_sof !== new_out_sof) mismatch("out_sof", old_out_sof, new_out_sof);
    if (old_out_last !== new_out_last) mismatch("out_last", old_out_last, new_out_last);
    if (old_reg_ack !== new_reg_ack) mismatch("reg_ack", old_reg_ack, new_reg_ack);
`ifdef WITHOUT_STALLED
    if (rdata_known && (old_reg_rdata[31:STALLED+1] !== new_reg_rdata[31:STALLED+1]
                        || old_reg_rdata[STALLED-1:0] !== new_reg_rdata[STALLED-1:0]))
      mismatch("reg_rdata", old_reg_rdata, new_reg_rdata);
`else
    if (rdata_known && old_reg_rdata !== new_reg_rdata) mismatch("reg_rdata", old_reg_rdata, new_reg_rdata);
`endif
    if (old_scan_out !== new_scan_out) mismatch("scan_out", old_scan_out, new_scan_out);
  endtask

  always @(negedge clk) begin
    cycle++;
    if (comparing && old_out_valid === 1'b1) data_known = 1;
    compare_outputs();
  end

  always @(negedge reg_clk) compare_outputs();

  task automatic error(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Resets
  // They change 1 ns after a falling edge of their own clock, never at an edge
  // where a synchronizer samples them.
  longint core_resets = 0;
  longint port_resets = 0;
  bit table_loaded = 0;

`ifdef RESETS_BETWEEN_ACCESSES

  // Core resets between accesses
  // A core reset first keeps new accesses from starting and then waits until
  // reg_req and both acknowledges have been 0 for QUIET_CYCLES, long enough for
  // the core to have seen the last request fall. Accesses start again
  // RESUME_CYCLES after rst_n rises, once the core has left reset. A count is
  // held, not a flag, because the two branches below can overlap their pulses.
  localparam int QUIET_CYCLES = 12;
  localparam int RESUME_CYCLES = 8;
  int held_resets = 0;
  int quiet_cycles = 0;
  longint waiting_resets = 0;

  function automatic bit port_quiet();
    return !reg_req && new_reg_ack === 1'b0 && old_reg_ack === 1'b0;
  endfunction

  always @(negedge clk) quiet_cycles = port_quiet() ? quiet_cycles + 1 : 0;
`endif

  task automatic core_reset_pulse(input real length);
`ifdef RESETS_BETWEEN_ACCESSES
    held_resets++;
    if (!port_quiet() || quiet_cycles < QUIET_CYCLES) waiting_resets++;
    do @(negedge clk); while (!port_quiet() || quiet_cycles < QUIET_CYCLES);
`else
    @(negedge clk);
`endif
    #1.0;
    rst_n = 0;
    core_resets++;
    $display("rst_n falls at %0.3f ns", $realtime);
    #(length);
    @(negedge clk);
    #1.0;
    rst_n = 1;
`ifdef RESETS_BETWEEN_ACCESSES
    repeat (RESUME_CYCLES) @(negedge clk);
    held_resets--;
`endif
  endtask

  task automatic port_reset_pulse(input real length);
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = 0;
    port_resets++;
    $display("reg_rst_n falls at %0.3f ns", $realtime);
    #(length);
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = 1;
  endtask

  // The blocks start from random values, so their assertions wait for the first reset.
  initial begin
    $assertoff;
    #300.0;
    $asserton;
    @(negedge reg_clk);
    #1.0;
    reg_rst_n = 1;
    @(negedge clk);
    #1.0;
    rst_n = 1;
    comparing = 1;
    wait (table_loaded);

    // A core reset, a port reset, and both together, at random points of the run
    fork
      begin
        #(clk_period * $urandom_range(run_cycles * 3 / 4, run_cycles / 10));
        core_reset_pulse(200.0 + $urandom_range(600));
        #(clk_period * $urandom_range(run_cycles / 5, 1000));
        core_reset_pulse(200.0 + $urandom_range(600));
      end
      begin
        #(clk_period * $urandom_range(run_cycles * 3 / 4, run_cycles / 10));
        port_reset_pulse(200.0 + $urandom_range(600));
        #(clk_period * $urandom_range(run_cycles / 5, 1000));
        fork
          core_reset_pulse(200.0 + $urandom_range(600));
          port_reset_pulse(200.0 + $urandom_range(600));
        join
      end
    join
  end

  // Pixel source
  // Rows are mostly whole, with short and long rows, rows without pix_sof
  // before a frame and frames cut short by an early pix_sof. It restarts at a
  // frame start when rst_n falls.
  int pixel_rate = 100;
  int row = 0;
  int word = 0;
  int row_words = W;
  int row_eor = W - 1;
  bit row_sof = 1;
  bit stray_row = 0;
  longint pixel_words = 0;
  int short_rows = 0;
  int long_rows = 0;
  int stray_rows = 0;
  int short_frames = 0;
`ifdef MID_ROW_SOF
  int cut_row = -1;
  int cut_word = 0;
  longint mid_row_sofs = 0;
`endif

  task automatic plan_row();
    int pick = $urandom_range(999);
    row_words = W;
    row_eor = W - 1;
    stray_row = 0;
    if (row == 0) begin
      row_sof = 1;
      if ($urandom_range(9) == 0) begin
        row_sof = 0;
        stray_row = 1;
        stray_rows++;
      end
    end else if (pick < 4) begin
      row_sof = 1;
      row = 0;
      short_frames++;
    end else begin
      row_sof = 0;
    end
    pick = $urandom_range(999);
    if (pick < 20) begin
      row_eor = $urandom_range(W - 2);
      row_words = row_eor + 1;
      short_rows++;
    end else if (pick < 40) begin
      row_words = W + $urandom_range(5, 1);
      row_eor = ($urandom_range(9) == 0) ? -1 : row_words - 1;
      long_rows++;
    end
  endtask

  bit old_rst_n = 0;

  always @(negedge clk) begin
    if (!rst_n || !old_rst_n) begin
      pix_valid = 0;
      row = 0;
      word = 0;
      plan_row();
    end else begin
      if (pix_valid && new_pix_ready === 1'b1) begin
        pix_valid = 0;
        pixel_words++;
        word++;
        if (word == row_words) begin
          word = 0;
          if (!stray_row) row = (row + 1) % 512;
          plan_row();
        end
      end
      if ($urandom_range(4999) == 0) pixel_rate = ($urandom_range(1)) ? 100 : $urandom_range(95, 30);
      if (!pix_valid && $urandom_range(99) < pixel_rate) begin
        pix_valid = 1;
        pix_sof = row_sof && word == 0;
        pix_eor = word == row_eor;
`ifdef MID_ROW_SOF

        // pix_sof inside a row
        // The word starts a new frame, and at times it carries pix_eor as well.
        // Each frame draws whether and where it is cut.
        if (!pix_sof && row == cut_row && word == cut_word) begin
          pix_sof = 1;
          row = 0;
          word = 0;
          stray_row = 0;
          row_sof = 1;
          row_words = ($urandom_range(3) == 0) ? 1 : W;
          row_eor = row_words - 1;
          pix_eor = row_words == 1;
          mid_row_sofs++;
        end
        if (pix_sof) begin
          cut_row = $urandom_range(1) ? $urandom_range(63) : -1;
          cut_word = $urandom_range(W - 1, 1);
        end
`endif
        for (int lane = 0; lane < LANES; lane++) pix_data[12*lane +: 12] = 12'($urandom);
      end
    end
    old_rst_n = rst_n;
  end

  // Coefficient source, with bits 15:13 random
  int coef_rate = 100;
  longint coef_words = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      coef_valid = 0;
    end else begin
      if (coef_valid && new_coef_ready === 1'b1) begin
        coef_valid = 0;
        coef_words++;
      end
      if ($urandom_range(4999) == 0) coef_rate = ($urandom_range(1)) ? 100 : $urandom_range(95, 30);
      if (!coef_valid && $urandom_range(99) < coef_rate) begin
        coef_valid = 1;
        for (int lane = 0; lane < LANES; lane++) coef_data[16*lane +: 16] = 16'($urandom);
      end
    end
  end

  // Output ready: mostly 1, random stretches and long stalls
  int stall = 0;
  int ready_rate = 100;
  longint out_words = 0;
  longint out_frames = 0;

  always @(negedge clk) begin
`ifdef MARKER_TRAFFIC
    if (comparing && new_out_valid === 1'b1 && !out_ready) stall_edges++;
`endif
    if (comparing && new_out_valid === 1'b1 && out_ready) begin
      out_words++;
      if (new_out_sof) out_frames++;
    end
    if ($urandom_range(2999) == 0) ready_rate = ($urandom_range(1)) ? 100 : $urandom_range(95, 40);
    if (stall > 0) begin
      stall--;
      out_ready = 0;
    end else if ($urandom_range(3999) == 0) begin
      stall = $urandom_range(300, 20);
      out_ready = 0;
    end else begin
      out_ready = $urandom_range(99) < ready_rate;
    end
    scan_in = 8'($urandom);
  end

  // Register master
  // It drives both blocks and follows head's acknowledge; the release's is
  // compared with it every cycle. A port reset cuts the access in flight.
  longint accesses = 0;
  longint reads = 0;
  longint cut_accesses = 0;
`ifdef MARKER_TRAFFIC
  longint stalled_reads = 0;
  longint clear_reads = 0;
  longint stalled_clears = 0;
  longint stall_edges = 0;
  bit cleared_since_read = 0;
`endif

  // The port leaves reset on the third reg_clk edge and takes a request once it
  // has seen reg_req at 0, so a request waits six edges after reg_rst_n rises.
  int port_edges = 0;

  always @(posedge reg_clk) port_edges = reg_rst_n ? port_edges + 1 : 0;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited = 0;
    read_data = '0;
    repeat ($urandom_range(3)) @(negedge reg_clk);
`ifdef RESETS_BETWEEN_ACCESSES
    do @(negedge reg_clk); while (!reg_rst_n || port_edges < 6 || held_resets > 0);
`else
    do @(negedge reg_clk); while (!reg_rst_n || port_edges < 6);
`endif
    reg_write = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom;
    reg_req = 1;
    while (new_reg_ack !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        reg_req = 0;
        cut_accesses++;
        while (!reg_rst_n) @(negedge reg_clk);
        repeat (4) @(negedge reg_clk);
        return;
      end
      if (waited > 2000) begin
        error($sformatf("access to 0x%04h not acknowledged", address));
        reg_req = 0;
        return;
      end
    end
    read_data = new_reg_rdata;
    accesses++;
    if (!write) begin
      reads++;
      rdata_known = 1;
    end
`ifdef MARKER_TRAFFIC

    // STALLED seen at 1, and at 0 after a clear with stalls around
    if (address == ADDR_STATUS && !write) begin
      if (read_data[STALLED] === 1'b1) stalled_reads++;
      else if (cleared_since_read) clear_reads++;
      cleared_since_read = 0;
    end
    if (address == ADDR_STATUS && write && data[STALLED]) begin
      stalled_clears++;
      cleared_since_read = 1;
    end
`endif
    reg_req = 0;
    reg_write = $urandom;
    reg_addr = $urandom;
    reg_wdata = $urandom;
    while (new_reg_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 2000) begin
        error("reg_ack did not fall");
        return;
      end
    end
  endtask

  function automatic logic [31:0] random_geometry();
    int order[4] = '{0, 1, 2, 3};
    logic [31:0] value = $urandom;
    if ($urandom_range(3) == 0) return value;
    for (int i = 3; i > 0; i--) begin
      int j = $urandom_range(i);
      int t = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int s = 0; s < 4; s++) value[4*s +: 2] = 2'(order[s]);
    return value;
  endfunction

  // CONTROL writes set MARKER (bit 1) at random only where both sides have it
  task automatic write_control(input bit hold);
    logic [31:0] unused;
    logic [31:0] value = $urandom;
`ifdef MARKER_TRAFFIC
    value[0] = hold;
`else
    value[1:0] = {1'b0, hold};
`endif
    access(1, ADDR_CONTROL, value, unused);
  endtask

  initial begin
    logic [31:0] data;
    wait (comparing);

    // The port takes a request once it has seen reg_req at 0 after its reset
    repeat (6) @(negedge reg_clk);

    // The table memories have no reset, so every entry is written before any frame
    for (int i = 0; i < 256; i++) access(1, ADDR_TABLE + 16'(i), $urandom, data);
    access(1, ADDR_GEOMETRY_BOTTOM, random_geometry(), data);
    access(1, ADDR_GEOMETRY_TOP, random_geometry(), data);
    table_loaded = 1;
    write_control(0);

    forever begin
      int pick;
      int tries;
      pick = $urandom_range(99);
      repeat ($urandom_range(40)) @(negedge reg_clk);
      if (pick < 25) access(0, ADDR_STATUS, 0, data);
`ifdef MARKER_TRAFFIC
      else if (pick < 30) access(1, ADDR_STATUS, $urandom, data);
      else if (pick < 35) access(1, ADDR_STATUS, $urandom | 32'h0000_4000, data);
`else
      else if (pick < 35) access(1, ADDR_STATUS, $urandom, data);
`endif
      else if (pick < 42) write_control($urandom_range(3) == 0);
      else if (pick < 55) access(0, 16'($urandom_range(3)), 0, data);
      else if (pick < 60) access(0, ADDR_GEOMETRY_BOTTOM + 16'($urandom_range(1)), 0, data);
      else if (pick < 66) access(1, ADDR_GEOMETRY_BOTTOM + 16'($urandom_range(1)), random_geometry(), data);
      else if (pick < 80) access(1, ADDR_TABLE + 16'($urandom_range(255)), $urandom, data);
      else if (pick < 92) access(0, ADDR_TABLE + 16'($urandom_range(255)), 0, data);
      else if (pick < 98) begin
        logic [15:0] address;
        logic [31:0] value;
        address = 16'($urandom);
        value = $urandom;
`ifndef MARKER_TRAFFIC
        if (address == ADDR_CONTROL) value[1] = 1'b0;
`endif
        access($urandom_range(1), address, value, data);
      end
      else begin
        // HOLD until idle, then table and geometry loads that are taken
        tries = 0;
        write_control(1);
        do begin
          access(0, ADDR_STATUS, 0, data);
          tries++;
        end while (!data[0] && tries < 2000);
        repeat ($urandom_range(8, 1)) access(1, ADDR_TABLE + 16'($urandom_range(255)), $urandom, data);
        access(1, ADDR_GEOMETRY_BOTTOM + 16'($urandom_range(1)), random_geometry(), data);
        write_control(0);
      end
    end
  end

  // End of the run
  initial begin
    wait (comparing);
    while (cycle < run_cycles) @(negedge clk);
    $display("lockstep seed %0d: %0d cycles, reg_clk %0.3f ns, %0d comparisons, %0d output words, %0d frames started",
             seed, cycle, reg_period, compared, out_words, out_frames);
    $display("lockstep seed %0d: %0d pixel words, %0d coefficient words, %0d short rows, %0d long rows, %0d rows without pix_sof before a frame, %0d short frames",
             seed, pixel_words, coef_words, short_rows, long_rows, stray_rows, short_frames);
    $display("lockstep seed %0d: %0d accesses (%0d reads, %0d cut by reg_rst_n), %0d rst_n and %0d reg_rst_n pulses",
             seed, accesses, reads, cut_accesses, core_resets, port_resets);
`ifdef MARKER_TRAFFIC
    $display("lockstep seed %0d: %0d stall edges, %0d STATUS writes with bit 14, %0d STATUS reads with STALLED at 1, %0d at 0 after such a write",
             seed, stall_edges, stalled_clears, stalled_reads, clear_reads);
    if (stalled_reads < 5 || clear_reads < 2) error("STALLED was not seen both set and cleared");
`endif
    if (core_resets < 2 || port_resets < 2) error("the resets did not all happen");
`ifdef RESETS_BETWEEN_ACCESSES
    $display("lockstep seed %0d: %0d rst_n pulses waited for the register port to go quiet", seed, waiting_resets);
`endif
`ifdef MID_ROW_SOF
    $display("lockstep seed %0d: %0d words with pix_sof inside a row", seed, mid_row_sofs);
    if (mid_row_sofs == 0) error("no pix_sof inside a row");
`endif
    if (out_words < 10000 || accesses < 300) error("too little traffic to compare");
    if (!data_known || !rdata_known) error("out_data or reg_rdata was never compared");
    if (mismatches == 0 && errors == 0) begin
      $display("lockstep: PASS");
      $finish;
    end else begin
      $display("lockstep: FAIL, %0d mismatches, %0d errors", mismatches, errors);
      $fatal(1, "lockstep mismatch");
    end
  end

  // Watchdog
  initial begin
    wait (comparing);
    #(clk_period * (run_cycles + 100000));
    $display("lockstep: FAIL, watchdog");
    $fatal(1, "watchdog");
  end
endmodule
