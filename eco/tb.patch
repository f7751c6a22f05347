--- a/tb/marabou_pcc_tb.sv
+++ b/tb/marabou_pcc_tb.sv
@@ -151,6 +151,20 @@
   int out_burst = 0;
   bit source_reset_request = 0;
 
+  // Frame marker runs: the reader's marker, and sources held to planned clk edges
+  localparam int COEF_ALIGN = 13;
+  localparam longint FRAME_WORDS = 512 * W;
+  bit marker_reader = 0;
+  longint reader_position = 0;
+  longint offered_position = -1;
+  bit marker_flip[longint];
+  longint pixel_hold_until = 0;
+  longint coef_hold_until = 0;
+  longint pixel_budget = -1;
+  longint coef_budget = -1;
+  bit pixel_stop_request = 0;
+  bit coef_restart_request = 0;
+
   // Counts mostly uniform, with the ends of the range and the top table segments favoured
   function automatic logic [11:0] random_count();
     int pick = $urandom_range(99);
@@ -696,6 +710,20 @@
       coef_valid = 0;
     end
 
+    if (pixel_stop_request) begin
+      pixel_stop_request = 0;
+      pixel_commands.delete();
+      pixel_have_command = 0;
+      pixel_command_word = 0;
+      pixel_program_words = pixel_sent;
+      pix_valid = 0;
+    end
+    if (coef_restart_request) begin
+      coef_restart_request = 0;
+      coef_valid = 0;
+      reader_position = 0;
+    end
+
     // Pixel source
     if (pixel_fire) pix_valid = 0;
     if (!pix_valid && pixel_mode != MODE_OFF) begin
@@ -710,7 +738,8 @@
         MODE_QUEUE: offer = pixel_arrived > pixel_sent;
         default: offer = 1;
       endcase
-      if (offer && pixel_have_command) begin
+      if (offer && pixel_have_command && cycle >= pixel_hold_until && pixel_budget != 0) begin
+        if (pixel_budget > 0) pixel_budget--;
         pix_valid = 1;
         pix_sof = (pixel_command_word == int'(pixel_current.sof_at));
         pix_eor = (pixel_command_word == int'(pixel_current.eor_at));
@@ -742,10 +771,16 @@
         end
         default: offer = 1;
       endcase
-      if (offer) begin
+      if (offer && cycle >= coef_hold_until && coef_budget != 0) begin
+        if (coef_budget > 0) coef_budget--;
         coef_valid = 1;
         coef_data = random_coefficient_word();
         coef_presented++;
+        if (marker_reader) begin
+          coef_data[13] = (reader_position % FRAME_WORDS == 0) ^ marker_flip.exists(reader_position);
+          offered_position = reader_position;
+          reader_position++;
+        end
       end
     end
 
@@ -937,9 +972,12 @@
     return value;
   endfunction
 
+  bit marker_on = 0;
+  bit align_may_be_set = 0;
+
   task automatic set_hold(input bit hold);
     if (!hold) hold_shadow = 0;
-    reg_write_word(ADDR_CONTROL, {31'h0, hold});
+    reg_write_word(ADDR_CONTROL, {30'h0, marker_on, hold});
     if (hold) hold_shadow = 1;
   endtask
 
@@ -983,7 +1021,7 @@
     bit busy_after;
     reg_read(ADDR_STATUS, status);
     busy_after = in_frame || row_queue.size() > 0 || output_row_open;
-    if (status[31:13] !== '0 || status[7:2] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", what, status));
+    if (status[31:14] !== '0 || (status[13] !== 1'b0 && !align_may_be_set) || status[7:2] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", what, status));
     if (status[IDLE] && (busy_after || !hold_before))
       fail($sformatf("%s: STATUS.IDLE is 1 while a frame is open or rows remain or HOLD is 0", what));
     if (!hold_before && !hold_shadow && status[IDLE] !== 1'b0) fail($sformatf("%s: IDLE with HOLD 0", what));
@@ -1656,6 +1694,487 @@
     print_figures(0);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Frame marker runs
+
+  // Rising edges of clk are counted from 1, so a handshake that the falling-edge process sets up
+  // when cycle is n transfers at edge n + 1.
+  longint clk_edges = 0;
+  realtime last_clk_rise = 0.0;
+  longint pixel_edge = -1;
+  longint coef_edge = -1;
+  bit watch_first_coef = 0;
+  longint first_coef_edge = -1;
+  longint first_coef_position = -1;
+  longint planned_take = 0;
+
+  always @(posedge clk) begin
+    clk_edges++;
+    last_clk_rise = $realtime;
+    if (pix_valid && pix_ready === 1'b1) pixel_edge = clk_edges;
+    if (coef_valid && coef_ready === 1'b1) begin
+      coef_edge = clk_edges;
+      if (watch_first_coef) begin
+        first_coef_edge = clk_edges;
+        first_coef_position = offered_position;
+        watch_first_coef = 0;
+      end
+    end
+  end
+
+  task automatic expect_align(input bit expected, input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[COEF_ALIGN] !== expected)
+      fail($sformatf("%s: STATUS.COEF_ALIGN %b, expected %b (STATUS %h)", what, status[COEF_ALIGN], expected,
+                     status));
+    if (status[31:14] !== '0 || status[7:2] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", what, status));
+  endtask
+
+  task automatic expect_control(input logic [31:0] expected, input string what);
+    logic [31:0] value;
+    reg_read(ADDR_CONTROL, value);
+    if (value !== expected) fail($sformatf("%s: CONTROL read %h, expected %h (MARKER in bit 1)", what, value, expected));
+  endtask
+
+  task automatic write_control(input logic [1:0] value);
+    if (!value[0]) hold_shadow = 0;
+    marker_on = value[1];
+    reg_write_word(ADDR_CONTROL, {30'h0, value});
+    if (value[0]) hold_shadow = 1;
+  endtask
+
+  // The request is raised at the falling edge of reg_clk after the next one and taken at the
+  // rising edge that follows, and the access is carried out at the third rising edge of clk after that.
+  task automatic plan_access(output longint perform_edge);
+    realtime take_time;
+    real ahead;
+    int whole;
+    repeat (3) @(negedge reg_clk);
+    take_time = $realtime + 1.5 * reg_period;
+    ahead = (take_time - last_clk_rise) / clk_period;
+    whole = $rtoi(ahead);
+    if ((ahead - whole) * clk_period < 1.0 || (whole + 1 - ahead) * clk_period < 1.0)
+      fail("marker run: a reg_clk edge lies within 1 ns of a clk edge, so no access edge can be planned");
+    planned_take = clk_edges + whole;
+    perform_edge = planned_take + 3;
+  endtask
+
+  task automatic planned_write(input logic [15:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    bit ok;
+    reg_start(1, address, data);
+    @(posedge reg_clk);
+    if (clk_edges != planned_take)
+      fail($sformatf("marker run: request taken after clk edge %0d, planned after %0d", clk_edges, planned_take));
+    reg_finish(unused, ok);
+  endtask
+
+  task automatic wait_sources_spent(input string what);
+    int waited = 0;
+    while (pixel_budget > 0 || coef_budget > 0 || pix_valid || coef_valid && coef_budget >= 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("%s: words not taken after 20000 cycles", what));
+        return;
+      end
+    end
+  endtask
+
+  task automatic release_sources();
+    pixel_hold_until = 0;
+    coef_hold_until = 0;
+    pixel_budget = -1;
+    coef_budget = -1;
+  endtask
+
+  // rst_n alone, 2 ns after a rising edge of clk. The sources stop at the fall and the reader
+  // restarts at a frame start, which it offers once the rise has been seen.
+  task automatic marker_fresh_start(input logic [1:0] control);
+    @(posedge clk);
+    #2.0;
+    rst_n = 0;
+    pixel_stop_request = 1;
+    coef_restart_request = 1;
+    pixel_budget = 0;
+    coef_budget = 0;
+    pixel_hold_until = 0;
+    coef_hold_until = 0;
+    marker_flip.delete();
+    #(min_reset_ns());
+    rst_n = 1;
+    while (core_in_reset || !rst_n) @(negedge clk);
+    expect_control(32'h1, "after rst_n");
+    expect_align(0, "after rst_n");
+    write_control(control);
+  endtask
+
+  // The bad word is consumed at edge perform + bad_offset, where perform is the clk edge of a planned
+  // register write. Its pixel word or coefficient word or both are offered so that they are taken at
+  // the edge before; a coefficient word alone is a pad's, or one already buffered goes with the pixel.
+  task automatic pinned_word(input string what, input bit with_pixel, input bit with_coef, input logic [15:0] address,
+                             input logic [31:0] data, input int bad_offset, input bit expected);
+    longint perform;
+    longint transfer;
+    plan_access(perform);
+    transfer = perform + bad_offset - 1;
+    if (transfer - 1 <= cycle) fail($sformatf("%s: planned edge %0d already passed", what, transfer));
+    if (with_pixel) begin
+      pixel_hold_until = transfer - 1;
+      pixel_budget = 1;
+    end
+    if (with_coef) begin
+      coef_hold_until = transfer - 1;
+      coef_budget = 1;
+    end
+    planned_write(address, data);
+    if (with_pixel && pixel_edge != transfer)
+      fail($sformatf("%s: pixel word taken at edge %0d, planned %0d", what, pixel_edge, transfer));
+    if (with_coef && coef_edge != transfer)
+      fail($sformatf("%s: coefficient word taken at edge %0d, planned %0d", what, coef_edge, transfer));
+    expect_align(expected, $sformatf("%s (word consumed at edge %0d, write at edge %0d)", what, transfer + 1, perform));
+    $display("%s: word consumed at edge %0d, write at edge %0d, COEF_ALIGN expected %b", what, transfer + 1, perform,
+             expected);
+  endtask
+
+  // A write of 1 to COEF_ALIGN at the given edge from the set edge (consumption + 1)
+  task automatic pinned_clear(input string what, input bit with_pixel, input bit with_coef, input int from_set);
+    pinned_word($sformatf("%s, clear %0d edge(s) from the set", what, from_set), with_pixel, with_coef, ADDR_STATUS,
+                32'h0000_2000, -1 - from_set, from_set <= 0);
+  endtask
+
+  task automatic marker_run_start();
+    marker_reader = 1;
+    if (timeout_cycles == 3_000_000) timeout_cycles = 600_000;
+    bring_up();
+    load_table(0);
+    pixel_budget = 0;
+    coef_budget = 0;
+    start_sources(MODE_FULL, MODE_FULL, MODE_FULL);
+  endtask
+
+  task automatic run_marker_aligned();
+    marker_reader = 1;
+    if (timeout_cycles == 3_000_000) timeout_cycles = 600_000;
+    bring_up();
+
+    // CONTROL reads MARKER as written
+    write_control(2'b11);
+    expect_control(32'h3, "CONTROL = 0x3");
+    write_control(2'b01);
+    expect_control(32'h1, "CONTROL = 0x1");
+
+    // Words received while idle stay buffered
+    start_sources(MODE_FULL, MODE_FULL, MODE_FULL);
+    wait_cycles(50);
+    if (coef_sent != 2) fail($sformatf("%0d coefficient words taken while idle, expected 2", coef_sent));
+
+    // Table load with MARKER kept on, then the first frame starts with MARKER off
+    write_control(2'b11);
+    load_table(0);
+    expect_control(32'h3, "table load");
+    write_control(2'b00);
+    expect_control(32'h0, "CONTROL = 0x0");
+
+    // Frame A: a short row, a long row, then pix_sof at raw row 20 pads it to its end
+    push_rows(5, 1);
+    push_command(7, NONE, 6);
+    push_rows(2, 0);
+    push_command(W + 3, NONE, W + 2);
+    push_rows(11, 0);
+    push_rows(512, 1);
+    while (input_row < 2) @(negedge clk);
+    write_control(2'b10);
+    expect_control(32'h2, "MARKER set in mid-frame");
+    expect_align(0, "MARKER set in mid-frame");
+    while (input_row < 9) @(negedge clk);
+    check_status("after the short and long rows", 1);
+    expect_align(0, "after the short and long rows");
+    if (flags_expected[10:9] != 2'b11) fail("short and long rows did not happen");
+
+    // Frame B under HOLD from row 10, so the next frame's words wait while idle
+    while (frames_started < 2 || input_row < 10) @(negedge clk);
+    if (!flags_expected[SHORT_FRAME]) fail("short frame did not happen");
+    expect_align(0, "after the pads of the short frame");
+    write_control(2'b11);
+    expect_control(32'h3, "HOLD in mid-frame");
+    wait_idle("frame B under HOLD");
+    check_status("idle under HOLD", 1);
+    expect_align(0, "idle under HOLD");
+    reg_expect(ADDR_FRAME_COUNT, 32'h2, "FRAME_COUNT after frames A and B");
+
+    // Table entries between frames, then frame C takes the words buffered under HOLD
+    for (int k = 0; k < 4; k++) begin
+      int entry = $urandom_range(255);
+      table_shadow[entry] = $urandom;
+      reg_write_word(ADDR_TABLE + 16'(entry), table_shadow[entry]);
+    end
+    wait_cycles(200);
+    write_control(2'b10);
+    push_rows(12, 1);
+    drain("frame C");
+    check_status("frame C", 1);
+    expect_align(0, "frame C");
+    expect_control(32'h2, "frame C");
+    print_figures(0);
+  endtask
+
+  // E1: rst_n alone at raw row 200 with a reader that goes on where it was
+  task automatic marker_reset_round(input bit documented, input int from_set);
+    string what = documented ? string'("documented sequence (CONTROL = 0x2)")
+                             : string'("release 1.0 sequence (CONTROL = 0x0)");
+    int fall_row;
+    marker_fresh_start(2'b10);
+    push_rows(240, 1);
+    release_sources();
+    while (!(in_frame && input_row >= 200)) @(negedge clk);
+    fall_row = input_row;
+    @(posedge clk);
+    #(1.0 + $urandom_range(4000) / 1000.0);
+    rst_n = 0;
+    pixel_stop_request = 1;
+    pixel_budget = 0;
+    #(min_reset_ns());
+    rst_n = 1;
+    while (core_in_reset || !rst_n) @(negedge clk);
+    watch_first_coef = 1;
+
+    // Wait for the reset, then write CONTROL
+    expect_control(32'h1, "rst_n alone clears MARKER");
+    expect_align(0, "after rst_n alone");
+    write_control(documented ? 2'b10 : 2'b00);
+    if (watch_first_coef || first_coef_position % FRAME_WORDS == 0)
+      fail($sformatf("reader position %0d after the reset, expected the middle of a frame", first_coef_position));
+    $display("%s: rst_n at raw row %0d, reader at word %0d of its frame after the reset", what, fall_row,
+             first_coef_position);
+    push_rows(20, 1);
+    if (documented) begin
+      pinned_clear({"rst_n alone, ", what}, 1, 0, from_set);
+    end else begin
+      pixel_budget = -1;
+    end
+    release_sources();
+    drain(what);
+    if (documented) begin
+      expect_align(from_set <= 0, {what, ", rows later"});
+    end else begin
+      expect_control(32'h0, what);
+      expect_align(0, {what, ": every frame shifted and COEF_ALIGN stays 0, the case that needs MARKER in every write"});
+    end
+  endtask
+
+  task automatic run_marker_reset();
+    marker_run_start();
+    align_may_be_set = 1;
+    marker_reset_round(1, 0);
+    marker_reset_round(1, 1);
+    marker_reset_round(0, 0);
+    print_figures(0);
+  endtask
+
+  // E2: rst_n falls 2 ns after edge F, and a coefficient word is taken at edge F + lost
+  task automatic marker_restart_case(input int lost, input bit restart_at_fall, input int from_set);
+    longint fall;
+    longint fall_edge;
+    longint fall_position;
+    longint start_sent;
+    bit lost_words = restart_at_fall && lost <= 3;
+    string what = $sformatf("rst_n %0d edge(s) before a coefficient transfer, reader restarting %s", lost,
+                            restart_at_fall ? string'("at the fall") : string'("after the rise"));
+    marker_fresh_start(2'b10);
+    push_rows(3, 1);
+    release_sources();
+    start_sent = pixel_sent;
+    while (pixel_sent - start_sent < W + 40) @(negedge clk);
+
+    // The reader pauses so that the coefficient queue empties and coef_ready stays 1
+    coef_budget = 0;
+    wait_cycles(20);
+    @(posedge clk);
+    #2.0;
+    fall = clk_edges;
+    rst_n = 0;
+    pixel_stop_request = 1;
+    pixel_budget = 0;
+    watch_first_coef = 1;
+    first_coef_edge = -1;
+    if (restart_at_fall) begin
+      coef_restart_request = 1;
+      coef_budget = -1;
+    end else begin
+      coef_budget = 1;
+    end
+    coef_hold_until = fall + lost - 1;
+    #(min_reset_ns());
+    rst_n = 1;
+    if (!restart_at_fall) begin
+      coef_restart_request = 1;
+      coef_hold_until = 0;
+      coef_budget = -1;
+    end
+    while (core_in_reset || !rst_n) @(negedge clk);
+    fall_edge = watch_first_coef ? -1 : first_coef_edge;
+    fall_position = first_coef_position;
+    watch_first_coef = 1;
+    if (lost <= 3 && fall_edge != fall + lost)
+      fail($sformatf("%s: coefficient word taken at edge %0d, expected %0d", what, fall_edge, fall + lost));
+    if (lost > 3 && fall_edge != -1) fail($sformatf("%s: coefficient word taken at edge %0d in reset", what, fall_edge));
+
+    expect_control(32'h1, what);
+    expect_align(0, what);
+    write_control(2'b10);
+    if (first_coef_position != (lost_words ? 4 - lost : 0))
+      fail($sformatf("%s: reader word %0d taken first after the reset, expected %0d", what, first_coef_position,
+                     lost_words ? 4 - lost : 0));
+    push_rows(3, 1);
+    if (lost_words) pinned_clear(what, 1, 0, from_set);
+    release_sources();
+    drain(what);
+    expect_align(lost_words && from_set <= 0, {what, ", rows later"});
+  endtask
+
+  task automatic run_marker_restart();
+    marker_run_start();
+    align_may_be_set = 1;
+    for (int lost = 1; lost <= 3; lost++) begin
+      marker_restart_case(lost, 1, 0);
+      marker_restart_case(lost, 1, 1);
+      marker_restart_case(lost, 0, 0);
+    end
+    marker_restart_case(4, 1, 0);
+    print_figures(0);
+  endtask
+
+  localparam int ROWS_PLAIN = 0, ROWS_SHORT_ROW = 1, ROWS_SHORT_FRAME = 2;
+
+  // A fresh frame whose reader word number bad has the wrong marker, and the words before it taken
+  task automatic marker_case(input logic [1:0] control, input int rows, input longint bad, input int pixels_before,
+                             input int coefs_before, input string what);
+    marker_fresh_start(control);
+    case (rows)
+      ROWS_SHORT_ROW: begin
+        push_command(1, 0, 0);
+        push_rows(2, 0);
+      end
+      ROWS_SHORT_FRAME: begin
+        push_command(1, 0, NONE);
+        push_rows(2, 1);
+      end
+      default: push_rows(3, 1);
+    endcase
+    marker_flip[bad] = 1;
+    pixel_budget = pixels_before;
+    coef_budget = coefs_before;
+    wait_sources_spent(what);
+    wait_cycles(40);
+    expect_align(bad < coefs_before, {what, ", before"});
+  endtask
+
+  task automatic run_marker_errors();
+    marker_run_start();
+    align_may_be_set = 1;
+
+    // Missing marker on raw row 0 word 0, extra markers on word 1 and on raw row 1 word 0
+    for (int from_set = 0; from_set <= 1; from_set++) begin
+      marker_case(2'b10, ROWS_PLAIN, 0, 0, 0, "missing marker");
+      pinned_clear("missing marker", 1, 1, from_set);
+      release_sources();
+      drain("missing marker");
+      expect_align(from_set <= 0, "missing marker, rows later");
+    end
+    for (int from_set = 0; from_set <= 1; from_set++) begin
+      marker_case(2'b10, ROWS_PLAIN, 1, 1, 1, "extra marker on word 1");
+      pinned_clear("extra marker on word 1", 1, 1, from_set);
+      release_sources();
+      drain("extra marker on word 1");
+      expect_align(from_set <= 0, "extra marker on word 1, rows later");
+    end
+    marker_case(2'b10, ROWS_PLAIN, W, W, W, "extra marker on raw row 1");
+    pinned_clear("extra marker on raw row 1", 1, 1, 0);
+
+    // Extra marker on a pad word of a short row and of a short frame
+    for (int from_set = 0; from_set <= 1; from_set++) begin
+      marker_case(2'b10, ROWS_SHORT_ROW, 1, 1, 1, "pad word of a short row");
+      pinned_clear("extra marker on a pad word of a short row", 0, 1, from_set);
+      release_sources();
+      drain("pad word of a short row");
+      expect_align(from_set <= 0, "pad word of a short row, rows later");
+      if (!flags_expected[SHORT_ROW]) fail("short row did not happen");
+    end
+    marker_case(2'b10, ROWS_SHORT_FRAME, 1, 2, 1, "pad word of a short frame");
+    pinned_clear("extra marker on a pad word of a short frame", 0, 1, 0);
+    if (!flags_expected[SHORT_FRAME]) fail("short frame did not happen");
+
+    // MARKER set by a write at edge E: a bad word consumed at E is not checked, one at E + 1 is
+    for (int offset = 0; offset <= 1; offset++) begin
+      marker_case(2'b00, ROWS_PLAIN, 1, 1, 1, "MARKER off");
+      marker_on = 1;
+      pinned_word($sformatf("extra marker consumed %0d edge(s) after the write that sets MARKER", offset), 1, 1,
+                  ADDR_CONTROL, 32'h0000_0002, offset, offset == 1);
+      release_sources();
+      drain("MARKER set in mid-frame");
+      expect_align(offset == 1, "MARKER set in mid-frame, rows later");
+      expect_control(32'h2, "MARKER set in mid-frame");
+    end
+    print_figures(0);
+  endtask
+
+  // E4 and set-wins
+  task automatic run_marker_clear();
+    logic [31:0] status;
+    marker_run_start();
+    align_may_be_set = 1;
+
+    // The flag is kept when MARKER is cleared, and W1C of bits 12:8 leaves it
+    marker_case(2'b10, ROWS_PLAIN, 0, 2 * W, 2 * W, "missing marker");
+    marker_flip[2 * W + 1] = 1;
+    expect_align(1, "missing marker");
+    write_control(2'b00);
+    expect_control(32'h0, "MARKER cleared with the flag set");
+    reg_expect(ADDR_STATUS, 32'h0000_2002, "STATUS.COEF_ALIGN after MARKER cleared");
+    clear_flags(5'b11111);
+    reg_expect(ADDR_STATUS, 32'h0000_2002, "STATUS.COEF_ALIGN after a write of 1 to bits 12:8");
+    reg_write_word(ADDR_STATUS, 32'h0000_2000);
+    reg_expect(ADDR_STATUS, 32'h0000_0002, "STATUS.COEF_ALIGN after a write of 1 to bit 13");
+    release_sources();
+    drain("MARKER off");
+    expect_align(0, "extra marker while MARKER is 0");
+
+    // reg_rst_n alone keeps MARKER, the flag and the check
+    marker_case(2'b10, ROWS_PLAIN, 0, W, W, "missing marker");
+    marker_flip[2 * W + 3] = 1;
+    expect_align(1, "missing marker");
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    #(min_reset_ns());
+    reg_rst_n = 1;
+    wait_port_ready();
+    expect_control(32'h2, "after reg_rst_n alone");
+    expect_align(1, "after reg_rst_n alone");
+    reg_write_word(ADDR_STATUS, 32'h0000_2000);
+    expect_align(0, "cleared after reg_rst_n");
+    release_sources();
+    drain("after reg_rst_n");
+    expect_align(1, "extra marker after reg_rst_n alone");
+
+    // A clear at the set edge leaves the flag 1; a clear one edge earlier clears it and the set follows
+    marker_case(2'b10, ROWS_PLAIN, 0, 1, 1, "missing marker");
+    marker_flip[1] = 1;
+    expect_align(1, "flag already set");
+    pinned_clear("extra marker on word 1 with the flag set", 1, 1, -1);
+    marker_case(2'b10, ROWS_PLAIN, 1, 1, 1, "extra marker on word 1");
+    pinned_clear("extra marker on word 1", 1, 1, 0);
+    marker_case(2'b10, ROWS_PLAIN, 0, 1, 1, "missing marker");
+    marker_flip[1] = 1;
+    expect_align(1, "flag already set");
+    pinned_clear("extra marker on word 1 with the flag set", 1, 1, 1);
+    release_sources();
+    drain("after the clear");
+    expect_align(0, "after the clear, rows later");
+    print_figures(0);
+  endtask
+
   initial begin
     string text;
     void'($value$plusargs("test=%s", test_name));
@@ -1684,6 +2203,11 @@
       "resets": run_resets();
       "malformed": run_malformed();
       "short": run_short();
+      "marker_aligned": run_marker_aligned();
+      "marker_reset": run_marker_reset();
+      "marker_restart": run_marker_restart();
+      "marker_errors": run_marker_errors();
+      "marker_clear": run_marker_clear();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
