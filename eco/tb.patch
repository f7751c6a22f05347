--- a/tb/marabou_pcc_tb.sv
+++ b/tb/marabou_pcc_tb.sv
@@ -29,6 +29,10 @@
 
   localparam int MODE_OFF = 0, MODE_FULL = 1, MODE_RANDOM = 2, MODE_QUEUE = 3, MODE_LATE = 4;
 
+  // Release 2.2: STATUS.STALLED, and output ready planned edge by edge for the stall runs
+  localparam int STALLED = 14;
+  localparam int MODE_PLANNED = 5;
+
   // Ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -764,6 +768,7 @@
         end else out_ready = $urandom_range(99) < out_probability;
       end
       MODE_OFF: out_ready = 0;
+      MODE_PLANNED: out_ready = planned_ready();
       default: out_ready = 1;
     endcase
 
@@ -901,8 +906,13 @@
     reg_finish(read_data, ok);
   endtask
 
+  // Release 2.2 adds STATUS bit 14, STALLED. The stall monitor checks it at every STATUS read against
+  // the flag that the specification gives, and the released checks, which expect bits 31:13 at 0,
+  // see it cleared here. Of the released tests only backpressure drives out_ready to 0, so only its
+  // STATUS reads find the flag at 1, and every other read must give 0 as before.
   task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
     reg_access(0, address, 0, data);
+    if (address == ADDR_STATUS) data[STALLED] = 1'b0;
   endtask
 
   task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
@@ -1645,6 +1655,851 @@
     $display("FIGURE row_latency_malformed %0d", worst_latency);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Release 2.2: STATUS.STALLED
+
+  // Flag model
+  // Rising edges of clk are counted from 1 in core_edge. The model holds the flag as the
+  // specification gives it at every edge, and the value held just before each edge is kept in a
+  // ring. A clear of bit 14 counts only where a run has pinned its edge (model_clear_edge); any
+  // other leaves the model unknown until the next pinned clear or core reset.
+  localparam int EDGE_RING = 8192;
+  localparam int REG_RING = 16;
+  longint core_edge = 0;
+  realtime core_edge_time[EDGE_RING];
+  bit stall_at[EDGE_RING];
+  bit model_before[EDGE_RING];
+  bit known_before[EDGE_RING];
+  bit model_flag = 0;
+  bit model_pending = 0;
+  bit model_known = 0;
+  longint model_clear_edge = -1;
+  longint stall_edges_total = 0;
+  longint first_stall_from = -1;
+  longint first_stall = -1;
+
+  always @(posedge clk) begin
+    bit in_reset;
+    bit stall;
+    int slot;
+    in_reset = test_mode ? !rst_n : !core_reset_history[1];
+    stall = out_valid === 1'b1 && out_ready === 1'b0 && !test_mode;
+    core_edge++;
+    slot = int'(core_edge % EDGE_RING);
+    core_edge_time[slot] = $realtime;
+    model_before[slot] = model_flag;
+    known_before[slot] = model_known;
+    stall_at[slot] = stall;
+    if (stall) stall_edges_total++;
+    if (stall && first_stall < 0 && first_stall_from >= 0 && core_edge >= first_stall_from) first_stall = core_edge;
+    if (in_reset) begin
+      model_flag = 0;
+      model_pending = 0;
+      model_known = 1;
+    end else begin
+      if (core_edge == model_clear_edge) begin
+        model_flag = model_pending;
+        model_known = 1;
+      end else begin
+        model_flag = model_flag | model_pending;
+      end
+      model_pending = stall;
+    end
+  end
+
+  // Access monitor
+  // A STATUS read is carried out at some edge p between the third clk edge after the first
+  // reg_clk edge that saw its request and the last clk edge before the reg_clk edge two before
+  // its acknowledge. Bit 14 must equal the model wherever the model gives one value over that span.
+  realtime reg_rise_ring[REG_RING];
+  longint reg_rises = 0;
+  bit watched_open = 0;
+  bit watched_acknowledged = 0;
+  realtime watched_start = 0.0;
+  logic [15:0] watched_address;
+  logic watched_write;
+  bit clear_planned = 0;
+  longint read_low = -1;
+  longint read_high = -1;
+  longint stalled_reads_checked = 0;
+  longint stalled_reads_set = 0;
+  longint stalled_reads_open = 0;
+
+  always @(posedge reg_clk) begin
+    reg_rises++;
+    reg_rise_ring[reg_rises % REG_RING] = $realtime;
+    if (reg_req !== 1'b1) begin
+      watched_open = 0;
+    end else if (!watched_open) begin
+      watched_open = 1;
+      watched_acknowledged = 0;
+      watched_start = $realtime;
+      watched_address = reg_addr;
+      watched_write = reg_write;
+      if (reg_write === 1'b1 && reg_addr == ADDR_STATUS && reg_wdata[STALLED] === 1'b1 && !clear_planned)
+        model_known = 0;
+    end
+  end
+
+  // Number of clk edges at or before time t, or -1 when t lies before the ring
+  function automatic longint edges_until(realtime t);
+    longint n = core_edge;
+    while (n > 0 && core_edge_time[n % EDGE_RING] > t) begin
+      n--;
+      if (core_edge - n >= EDGE_RING - 1) return -1;
+    end
+    return n;
+  endfunction
+
+  task automatic check_stalled_read(input logic [31:0] value);
+    longint low = edges_until(watched_start - 1.0);
+    longint high = edges_until(reg_rise_ring[(reg_rises - 2) % REG_RING] + 1.0);
+    bit seen_zero = 0;
+    bit seen_one = 0;
+    bit unknown = 0;
+    read_low = -1;
+    read_high = -1;
+    if (low < 0 || high < 0) begin
+      stalled_reads_open++;
+      return;
+    end
+    low += 3;
+    read_low = low;
+    read_high = high;
+    if (high < low) begin
+      fail($sformatf("STATUS read acknowledged too early for its request (edges %0d to %0d)", low, high));
+      return;
+    end
+    for (longint e = low; e <= high; e++) begin
+      if (!known_before[e % EDGE_RING]) unknown = 1;
+      else if (model_before[e % EDGE_RING]) seen_one = 1;
+      else seen_zero = 1;
+    end
+    if (unknown || (seen_zero && seen_one)) begin
+      stalled_reads_open++;
+    end else begin
+      stalled_reads_checked++;
+      if (seen_one) stalled_reads_set++;
+      if (value[STALLED] !== seen_one)
+        fail($sformatf("STATUS.STALLED %b, expected %b from the stalls before the read (carried out at edge %0d to %0d)",
+                       value[STALLED], seen_one, low, high));
+    end
+  endtask
+
+  always @(negedge reg_clk) begin
+    if (reg_ack === 1'b1 && watched_open && !watched_acknowledged) begin
+      watched_acknowledged = 1;
+      if (watched_write === 1'b0 && watched_address == ADDR_STATUS) check_stalled_read(reg_rdata);
+    end
+  end
+
+  // Planned output stalls
+  // With out_mode MODE_PLANNED, out_ready is 0 at the edges of the hold window, for target_length
+  // edges from target_edge if the output then presents a word of target_kind, and from a parked
+  // word of park_kind until release_edge.
+  localparam int WORD_ANY = 0, WORD_ROW_END = 1, WORD_FRAME_END = 2, WORD_FRAME_START = 3;
+  longint hold_from = 0;
+  longint hold_to = -1;
+  longint target_edge = -1;
+  int target_kind = WORD_ANY;
+  longint target_length = 1;
+  bit target_hit = 0;
+  bit park_armed = 0;
+  int park_kind = WORD_ANY;
+  bit parked = 0;
+  longint park_edge = -1;
+  longint release_edge = -1;
+
+  function automatic bit word_is(int kind);
+    if (out_valid !== 1'b1) return 0;
+    case (kind)
+      WORD_ROW_END: return out_last === 1'b1;
+      WORD_FRAME_END: return out_last === 1'b1 && output_row_open && output_record.raw_row == 511
+                             && output_part == output_parts - 1;
+      WORD_FRAME_START: return out_sof === 1'b1;
+      default: return 1;
+    endcase
+  endfunction
+
+  function automatic bit planned_ready();
+    longint next = core_edge + 1;
+    bit ready = 1;
+    if (next >= hold_from && next <= hold_to) ready = 0;
+    if (target_edge > 0) begin
+      if (next == target_edge && word_is(target_kind)) target_hit = 1;
+      if (target_hit && next >= target_edge && next < target_edge + target_length) ready = 0;
+    end
+    if (park_armed && !parked && word_is(park_kind)) begin
+      parked = 1;
+      park_edge = next;
+    end
+    if (parked) begin
+      if (release_edge > 0 && next >= release_edge) begin
+        parked = 0;
+        park_armed = 0;
+      end else begin
+        ready = 0;
+      end
+    end
+    return ready;
+  endfunction
+
+  task automatic clear_output_plan();
+    hold_from = 0;
+    hold_to = -1;
+    target_edge = -1;
+    target_hit = 0;
+    park_armed = 0;
+    parked = 0;
+    release_edge = -1;
+  endtask
+
+  // Words the output sends before a word of the given kind if it runs on without a gap, or -1. The
+  // output may pause between virtual rows, so only words of the current one are counted.
+  function automatic longint words_before(int kind);
+    if (!output_row_open || out_valid !== 1'b1) return -1;
+    case (kind)
+      WORD_ROW_END: return 129 - output_word;
+      WORD_FRAME_END:
+        return (output_record.raw_row == 511 && output_part == output_parts - 1) ? 129 - output_word : -1;
+      default: return 0;
+    endcase
+  endfunction
+
+  // Planned accesses
+  // A request raised at the falling edge of reg_clk before rising edge k (counted from the last
+  // one seen) is taken at that edge and carried out at the third clk edge after it. Edges that
+  // fall within 1 ns of a clk edge are not planned.
+  function automatic realtime clk_period_seen();
+    return core_edge_time[core_edge % EDGE_RING] - core_edge_time[(core_edge - 1) % EDGE_RING];
+  endfunction
+
+  function automatic realtime reg_period_seen();
+    return reg_rise_ring[reg_rises % REG_RING] - reg_rise_ring[(reg_rises - 1) % REG_RING];
+  endfunction
+
+  function automatic realtime rise_time(longint rise);
+    return reg_rise_ring[reg_rises % REG_RING] + (rise - reg_rises) * reg_period_seen();
+  endfunction
+
+  function automatic longint perform_edge(longint rise);
+    realtime period = clk_period_seen();
+    real ahead = (rise_time(rise) - core_edge_time[core_edge % EDGE_RING]) / period;
+    longint whole = longint'($floor(ahead));
+    if ((ahead - whole) * period < 1.0 || (whole + 1 - ahead) * period < 1.0) return -1;
+    return core_edge + whole + 3;
+  endfunction
+
+  task automatic planned_access(input longint rise, input longint perform, input bit write, input logic [15:0] address,
+                                input logic [31:0] data, output logic [31:0] read_data);
+    realtime raise = rise_time(rise) - reg_period_seen() / 2.0;
+    bit ok;
+    if (raise < $realtime + 1.0) fail($sformatf("planned access at edge %0d raised too late", perform));
+    while ($realtime < raise - reg_period_seen() / 4.0) @(negedge reg_clk);
+    reg_write = write;
+    reg_addr = address;
+    reg_wdata = write ? data : $urandom;
+    reg_req = 1;
+    access_open = 1;
+    access_read = !write;
+    stale_request = 0;
+    @(posedge reg_clk);
+    if (core_edge != perform - 3)
+      fail($sformatf("planned access taken after clk edge %0d, planned after %0d", core_edge, perform - 3));
+    reg_finish(read_data, ok);
+  endtask
+
+  task automatic read_status_raw(output logic [31:0] value);
+    reg_access(0, ADDR_STATUS, 0, value);
+  endtask
+
+  task automatic expect_stalled(input bit expected, input string what);
+    logic [31:0] value;
+    read_status_raw(value);
+    if (value[STALLED] !== expected)
+      fail($sformatf("%s: STATUS.STALLED %b, expected %b (STATUS %h)", what, value[STALLED], expected, value));
+    if (value[31:15] !== '0 || value[7:2] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", what, value));
+  endtask
+
+  // Stalls in [from, to] that the monitor saw
+  function automatic longint stalls_between(longint from, longint to);
+    longint count = 0;
+    for (longint e = from; e <= to; e++) if (stall_at[e % EDGE_RING]) count++;
+    return count;
+  endfunction
+
+  longint cases_done = 0;
+  longint cases_retried = 0;
+  longint frames_pushed = 0;
+
+  // One planned clear of bit 14 at edge c and one planned read at edge p, with a stall of length
+  // edges starting at edge first on a word of the given kind, where first is p - read_offset or,
+  // when read_offset is 0, c + clear_offset. A word of a kind other than WORD_ANY is brought to
+  // that edge by holding the output for some edges well before c. With pre_stall a stall of two
+  // edges also comes well before c, so that the flag is 1 when the clear is carried out. done is
+  // 0 when the output did not present the word at the planned edge, and the caller tries again.
+  task automatic pinned_case(input string what, input int kind, input int read_offset, input int clear_offset,
+                             input int length, input logic [31:0] clear_value, input bit pre_stall, output bit done);
+    longint c;
+    longint p;
+    longint first;
+    longint last;
+    longint ahead;
+    longint delay;
+    longint start;
+    longint rise_clear;
+    longint rise_read;
+    longint minimum_delay = pre_stall ? 2 : 0;
+    bit found = 0;
+    bit placed;
+    bit expected;
+    logic [31:0] unused;
+    logic [31:0] value;
+    done = 0;
+
+    // Plan at a falling clk edge, two reg_clk edges after the last access. A word of a kind is
+    // planned for while 40 to 200 words lie before it.
+    repeat (2) @(negedge reg_clk);
+    for (int tries = 0; tries < 400000 && !found; tries++) begin
+      // The scoreboard takes the last transfer at the falling edge, so the plan waits for it
+      @(negedge clk);
+      #0.1;
+      ahead = words_before(kind);
+      if (kind != WORD_ANY && (ahead < 40 || ahead > 200)) continue;
+      if (kind == WORD_ANY && out_valid !== 1'b1) continue;
+      start = core_edge + 2;
+      for (int k = 2; k < 60 && !found; k++) begin
+        rise_clear = reg_rises + k;
+        c = perform_edge(rise_clear);
+        if (c < 0) continue;
+        for (int j = k + 9; j < k + 60 && !found; j++) begin
+          rise_read = reg_rises + j;
+          p = perform_edge(rise_read);
+          if (p < c + 36) continue;
+          first = (read_offset != 0) ? p - read_offset : c + clear_offset;
+          last = first + length - 1;
+          if (read_offset == 0 && p < last + 3) continue;
+          delay = (kind == WORD_ANY) ? minimum_delay : first - (core_edge + 1 + ahead);
+          if (delay < minimum_delay) continue;
+          if (start + delay - 1 > c - 4 || start + delay > first - 2) break;
+          found = 1;
+        end
+      end
+    end
+    if (!found) begin
+      fail($sformatf("%s: no planned edges found", what));
+      return;
+    end
+
+    hold_from = start;
+    hold_to = start + delay - 1;
+    target_edge = (length > 0) ? first : -1;
+    target_kind = kind;
+    target_length = length;
+    target_hit = 0;
+    model_clear_edge = clear_value[STALLED] ? c : -1;
+    clear_planned = clear_value[STALLED];
+    planned_access(rise_clear, c, 1, ADDR_STATUS, clear_value, unused);
+    clear_planned = 0;
+    planned_access(rise_read, p, 0, ADDR_STATUS, 0, value);
+    while (core_edge <= last + 1) @(negedge clk);
+    target_edge = -1;
+
+    // The case stands when the word came at its edge and no other stall fell from c - 1 on
+    placed = target_hit || length == 0;
+    for (longint e = c - 1; e <= ((p > last) ? p : last); e++)
+      if (stall_at[e % EDGE_RING] != (e >= first && e <= last)) placed = 0;
+    if (pre_stall && stalls_between(start, start + 1) != 2) placed = 0;
+    if (!placed) begin
+      cases_retried++;
+      $display("%s: stall not placed at edge %0d (word %0s), tried again", what, first, target_hit ? "seen" : "missed");
+      return;
+    end
+    done = 1;
+    cases_done++;
+    if (read_low != p || read_high < p)
+      fail($sformatf("%s: planned read at edge %0d, monitor gives edges %0d to %0d", what, p, read_low, read_high));
+
+    // Flag at p: a clear at c keeps what the stall at c - 1 sets, and a stall at edge e is seen by a
+    // read carried out at e + 2 or later
+    if (clear_value[STALLED])
+      expected = length > 0 && ((first <= c - 1 && last >= c - 1) || (last >= c && first <= p - 2));
+    else expected = pre_stall || (length > 0 && first <= p - 2);
+    if (length > 0)
+      $display("%s: stall at edges %0d to %0d, write %h at edge %0d, read at edge %0d, STALLED %b", what, first, last,
+               clear_value, c, p, value[STALLED]);
+    else
+      $display("%s: no stall from edge %0d, write %h at edge %0d, read at edge %0d, STALLED %b", what, c - 1, clear_value,
+               c, p, value[STALLED]);
+    if (value[STALLED] !== expected)
+      fail($sformatf("%s: STATUS.STALLED %b at edge %0d, expected %b (stall at edges %0d to %0d, write at edge %0d)",
+                     what, value[STALLED], p, expected, first, last, c));
+  endtask
+
+  task automatic pinned(input string what, input int kind, input int read_offset, input int clear_offset,
+                        input int length, input logic [31:0] clear_value, input bit pre_stall);
+    bit done = 0;
+    for (int tries = 0; tries < 12 && !done; tries++) begin
+      pinned_case(what, kind, read_offset, clear_offset, length, clear_value, pre_stall, done);
+      if (!done && kind == WORD_FRAME_END) begin
+        push_frames(1);
+        frames_pushed++;
+      end
+    end
+    if (!done) fail($sformatf("%s: the stall could not be placed in 12 tries", what));
+  endtask
+
+  // A stall parked on a word of the given kind, released so that its last stall falls at c + offset
+  // for a planned clear at c; the flag after c is then that of a set at c + offset + 1.
+  task automatic parked_case(input string what, input int kind, input int offset);
+    longint c;
+    longint p;
+    longint rise_clear;
+    longint rise_read;
+    logic [31:0] unused;
+    logic [31:0] value;
+    bit expected;
+    longint waited = 0;
+    park_kind = kind;
+    parked = 0;
+    release_edge = -1;
+    park_armed = 1;
+    while (!parked) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 200000) begin
+        fail($sformatf("%s: no word to park on", what));
+        park_armed = 0;
+        return;
+      end
+    end
+    wait_cycles(20);
+    repeat (2) @(negedge reg_clk);
+    rise_clear = reg_rises + 2;
+    while (perform_edge(rise_clear) < 0) rise_clear++;
+    c = perform_edge(rise_clear);
+    rise_read = rise_clear + 9;
+    while (perform_edge(rise_read) < 0) rise_read++;
+    p = perform_edge(rise_read);
+    release_edge = c + offset + 1;
+    model_clear_edge = c;
+    clear_planned = 1;
+    planned_access(rise_clear, c, 1, ADDR_STATUS, 32'h0000_4000, unused);
+    clear_planned = 0;
+    planned_access(rise_read, p, 0, ADDR_STATUS, 0, value);
+    if (parked || stalls_between(park_edge, c + offset) != c + offset - park_edge + 1
+        || stalls_between(c + offset + 1, p) != 0)
+      fail($sformatf("%s: output not held from edge %0d to %0d alone", what, park_edge, c + offset));
+    expected = offset >= -1;
+    $display("%s: parked at edge %0d, last stall at edge %0d, clear at edge %0d, read at edge %0d, STALLED %b", what,
+             park_edge, c + offset, c, p, value[STALLED]);
+    if (value[STALLED] !== expected)
+      fail($sformatf("%s: STATUS.STALLED %b at edge %0d, expected %b (last stall at edge %0d, clear at edge %0d)",
+                     what, value[STALLED], p, expected, c + offset, c));
+    cases_done++;
+  endtask
+
+  // Planned clear of bit 14 with no stall from c - 1 to the read, which leaves the model known and the flag 0
+  task automatic pinned_clear_quiet(input string what);
+    pinned(what, WORD_ANY, 0, 0, 0, 32'h0000_4000, 0);
+  endtask
+
+  // Traffic for the stall runs: full-rate sources, the output under the plan
+  task automatic stall_traffic(input int rows, input int out);
+    longint waited = 0;
+    push_rows(rows, !in_frame);
+    start_sources(MODE_FULL, MODE_FULL, out);
+    set_hold(0);
+    while (out_valid !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail("no output word after the sources started");
+        return;
+      end
+    end
+  endtask
+
+  task automatic stall_summary();
+    $display("stall runs: %0d cases, %0d tried again, %0d stall edges, %0d STATUS reads checked against the flag model (%0d at 1), %0d open",
+             cases_done, cases_retried, stall_edges_total, stalled_reads_checked, stalled_reads_set, stalled_reads_open);
+  endtask
+
+  task automatic stall_run_start();
+    if (timeout_cycles == 3_000_000) timeout_cycles = 1_000_000;
+    bring_up();
+    expect_stalled(0, "after reset");
+    load_table(0);
+  endtask
+
+  // One-cycle and long stalls pinned to the read and to the clear
+  task automatic run_stall_edges();
+    logic [31:0] value;
+    stall_run_start();
+    stall_traffic(60, MODE_PLANNED);
+    expect_stalled(0, "full-rate output");
+
+    for (int d = 1; d <= 3; d++)
+      pinned($sformatf("one-cycle stall %0d edge(s) before the read", d), WORD_ANY, d, 0, 1, 32'h0000_4000, 0);
+    for (int d = 1; d <= 2; d++)
+      pinned($sformatf("stall of 30 edges from %0d edge(s) before the read", d), WORD_ANY, d, 0, 30, 32'h0000_4000, 0);
+    for (int offset = -3; offset <= 1; offset++)
+      pinned($sformatf("one-cycle stall at clear %0d, flag set before", offset), WORD_ANY, 0, offset, 1,
+             32'h0000_4000, 1);
+    for (int offset = -2; offset <= 0; offset++)
+      pinned($sformatf("stall of 25 edges ending at clear %0d", offset), WORD_ANY, 0, offset - 24, 25,
+             32'h0000_4000, 0);
+    pinned("clear with no stall, flag set before", WORD_ANY, 0, 0, 0, 32'h0000_4000, 1);
+    for (int offset = -1; offset <= 0; offset++)
+      parked_case($sformatf("parked stall ending at clear %0d", offset), WORD_ANY, offset);
+
+    // A write with 0 in bit 14 leaves the flag, and a write clears exactly the flags whose bits are 1
+    pinned("write of 0x1f00 with the flag set", WORD_ANY, 0, -20, 1, 32'h0000_1f00, 1);
+    reg_write_word(ADDR_GEOMETRY_BOTTOM, 32'h0000_3310);
+    set_flag(REJECTED);
+    read_status_raw(value);
+    if (value[STALLED] !== 1'b1 || value[REJECTED] !== 1'b1)
+      fail($sformatf("STALLED and REJECTED both set: STATUS.STALLED %b, REJECTED %b", value[STALLED], value[REJECTED]));
+    pinned_clear_quiet("clear of bit 14 alone");
+    read_status_raw(value);
+    if (value[STALLED] !== 1'b0 || value[REJECTED] !== 1'b1)
+      fail($sformatf("write of 0x4000: STATUS.STALLED %b, REJECTED %b, expected 0 and 1", value[STALLED], value[REJECTED]));
+    pinned("one-cycle stall, then a clear of REJECTED alone", WORD_ANY, 0, -10, 1, 32'h0000_0100, 0);
+    clear_flags(5'b00001);
+    read_status_raw(value);
+    if (value[STALLED] !== 1'b1 || value[REJECTED] !== 1'b0)
+      fail($sformatf("write of 0x0100: STATUS.STALLED %b, REJECTED %b, expected 1 and 0", value[STALLED], value[REJECTED]));
+
+    clear_output_plan();
+    drain("stall edges");
+    expect_stalled(1, "after the pinned stalls");
+    check_status("after the pinned stalls", 1);
+    stall_summary();
+    print_figures(0);
+  endtask
+
+  // Stalls on the last word of a row and of a frame, and on the first word of a frame
+  task automatic run_stall_ends();
+    stall_run_start();
+    push_frames(1);
+    frames_pushed = 1;
+    stall_traffic(0, MODE_PLANNED);
+
+    for (int d = 1; d <= 2; d++) begin
+      pinned($sformatf("one-cycle stall on a row end %0d edge(s) before the read", d), WORD_ROW_END, d, 0, 1,
+             32'h0000_4000, 0);
+      pinned($sformatf("stall of 40 edges from a row end %0d edge(s) before the read", d), WORD_ROW_END, d, 0, 40,
+             32'h0000_4000, 0);
+    end
+    for (int offset = -2; offset <= -1; offset++)
+      pinned($sformatf("one-cycle stall on a row end at clear %0d", offset), WORD_ROW_END, 0, offset, 1,
+             32'h0000_4000, 1);
+    for (int offset = -2; offset <= 0; offset++)
+      parked_case($sformatf("stall parked on a row end, ending at clear %0d", offset), WORD_ROW_END, offset);
+
+    // Frame ends, one in each frame, and the first word of the frame after the first
+    pinned("one-cycle stall on a frame end 1 edge before the read", WORD_FRAME_END, 1, 0, 1, 32'h0000_4000, 0);
+    push_frames(1);
+    frames_pushed++;
+    parked_case("stall parked on a frame start, ending at clear -2", WORD_FRAME_START, -2);
+    pinned("one-cycle stall on a frame end 2 edges before the read", WORD_FRAME_END, 2, 0, 1, 32'h0000_4000, 0);
+    push_frames(1);
+    frames_pushed++;
+    parked_case("stall parked on a frame end, ending at clear -1", WORD_FRAME_END, -1);
+    clear_output_plan();
+    wait_frames_out(frames_pushed, "stall ends");
+    set_hold(1);
+    wait_idle("after the frame ends");
+    expect_stalled(1, "after the frame ends");
+    reg_expect(ADDR_FRAME_COUNT, 32'(frames_pushed), "FRAME_COUNT after the stall frames");
+    check_status("after the frame ends", 1);
+    stall_summary();
+    print_figures(0);
+  endtask
+
+  // A stall on whatever word the output holds, from the next edge on for the given edges
+  task automatic short_stall(input int edges, input string what);
+    longint from;
+    longint waited = 0;
+    while (out_valid !== 1'b1) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("%s: no output word to stall", what));
+        return;
+      end
+    end
+    from = core_edge + 2;
+    hold_from = from;
+    hold_to = from + edges - 1;
+    while (core_edge <= hold_to + 2) @(negedge clk);
+    if (stalls_between(from, from + edges - 1) == 0) fail($sformatf("%s: no stall happened", what));
+  endtask
+
+  task automatic port_reset_pulse();
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    #(min_reset_ns());
+    reg_rst_n = 1;
+    wait_port_ready();
+  endtask
+
+  // Core and port resets, alone and together
+  task automatic run_stall_resets();
+    logic [31:0] value;
+    logic [31:0] unused;
+    bit completed;
+    longint fall;
+    int carried = 0;
+    if (timeout_cycles == 3_000_000) timeout_cycles = 1_000_000;
+
+    // Both resets at their minimum length from the start of the run
+    #(min_reset_ns());
+    rst_n = 1;
+    reg_rst_n = 1;
+    wait_port_ready();
+    expect_stalled(0, "first access after both resets from the start");
+    while (core_in_reset) @(negedge clk);
+    check_reset_values("after both resets from the start");
+    load_table(0);
+    stall_traffic(40, MODE_PLANNED);
+    pinned("one-cycle stall after the first reset", WORD_ANY, 2, 0, 1, 32'h0000_4000, 0);
+
+    // rst_n alone in a long stall: the stalls at the two edges before the core enters reset and at
+    // that edge set nothing, and a read raised in reset is carried out once the core has left it
+    park_kind = WORD_ANY;
+    release_edge = -1;
+    parked = 0;
+    park_armed = 1;
+    while (!parked) @(negedge clk);
+    wait_cycles(10);
+    expect_stalled(1, "in a long stall");
+    @(posedge clk);
+    #2.0;
+    fall = core_edge;
+    rst_n = 0;
+    stop_sources_for_reset();
+    wait_cycles(6);
+    fork
+      begin
+        #(min_reset_ns() - 6 * clk_period);
+        rst_n = 1;
+      end
+      read_status_raw(value);
+    join
+    if (stalls_between(fall + 1, fall + 3) != 3) fail("rst_n alone: the output was not held up to reset entry");
+    if (value[STALLED] !== 1'b0) fail($sformatf("read raised in rst_n: STATUS.STALLED %b, expected 0", value[STALLED]));
+    clear_output_plan();
+    expect_stalled(0, "second access after rst_n alone");
+
+    // Out of reset the flag stays 0 until a word waits at the output
+    hold_from = core_edge + 2;
+    hold_to = core_edge + 1_000_000;
+    wait_cycles(200);
+    expect_stalled(0, "after rst_n, out_ready 0 and no word");
+    stall_traffic(40, MODE_PLANNED);
+    wait_cycles(20);
+    expect_stalled(1, "after rst_n, the first word held");
+    clear_output_plan();
+
+    // reg_rst_n alone keeps the flag, and a stall during it sets the flag
+    port_reset_pulse();
+    expect_stalled(1, "first access after reg_rst_n alone");
+    pinned_clear_quiet("clear after reg_rst_n");
+    @(negedge reg_clk);
+    reg_rst_n = 0;
+    wait_cycles(10);
+    short_stall(3, "stall during reg_rst_n");
+    #(min_reset_ns());
+    reg_rst_n = 1;
+    wait_port_ready();
+    expect_stalled(1, "first access after a stall during reg_rst_n");
+    pinned_clear_quiet("clear after a stall during reg_rst_n");
+    port_reset_pulse();
+    expect_stalled(0, "first access after reg_rst_n with no stall");
+
+    // reg_rst_n in both phases of every reg_clk cycle of a write of 0x4100 with STALLED and REJECTED
+    // set: the write is carried out whole or not at all, and whole when it was acknowledged
+    for (int point = 0; point < 16; point++) begin
+      reg_write_word(ADDR_GEOMETRY_BOTTOM, 32'h0000_3310);
+      set_flag(REJECTED);
+      short_stall(3, "before a write cut by reg_rst_n");
+      wait_cycles(10);
+      access_with_reset(0, 1, ADDR_STATUS, 32'h0000_4100, point * reg_period / 2.0 + 3.3, point % 2, completed,
+                        unused);
+      read_status_raw(value);
+      if (value[STALLED] !== value[REJECTED])
+        fail($sformatf("write of 0x4100 cut by reg_rst_n at %0.1f ns: STATUS.STALLED %b and REJECTED %b differ",
+                       point * reg_period / 2.0 + 3.3, value[STALLED], value[REJECTED]));
+      if (completed && value[STALLED] !== 1'b0)
+        fail($sformatf("write of 0x4100 acknowledged across reg_rst_n: STATUS.STALLED %b, expected 0", value[STALLED]));
+      if (value[STALLED] === 1'b0) carried++;
+      $display("reg_rst_n %0.1f ns into a write of 0x4100: %0s, STALLED %b REJECTED %b", point * reg_period / 2.0 + 3.3,
+               completed ? "acknowledged" : "cut", value[STALLED], value[REJECTED]);
+      pinned_clear_quiet("clear after a write cut by reg_rst_n");
+      clear_flags(5'b00001);
+      expect_stalled(0, "after the clears");
+    end
+    $display("reg_rst_n in a write of 0x4100: %0d of 16 carried out", carried);
+
+    // reg_rst_n falls one to three reg_clk cycles before the write is raised. A request first seen
+    // at the edge where the port enters reset, the third after the fall, or later is never taken.
+    for (int lead = 1; lead <= 3; lead++) begin
+      reg_write_word(ADDR_GEOMETRY_BOTTOM, 32'h0000_3310);
+      set_flag(REJECTED);
+      short_stall(3, "before a write raised in reg_rst_n");
+      wait_cycles(10);
+      @(negedge reg_clk);
+      reg_rst_n = 0;
+      repeat (lead - 1) @(negedge reg_clk);
+      reg_start(1, ADDR_STATUS, 32'h0000_4100);
+      rdata_known = 0;
+      #(min_reset_ns());
+      reg_req = 0;
+      access_open = 0;
+      reg_rst_n = 1;
+      wait_port_ready();
+      read_status_raw(value);
+      if (value[STALLED] !== value[REJECTED])
+        fail($sformatf("write of 0x4100 raised %0d reg_clk cycle(s) into reg_rst_n: STATUS.STALLED %b and REJECTED %b differ",
+                       lead, value[STALLED], value[REJECTED]));
+      if (lead == 1 && value[STALLED] !== 1'b0)
+        fail("write of 0x4100 taken before the port entered reset was not carried out (STATUS.STALLED 1)");
+      if (lead >= 2 && value[STALLED] !== 1'b1)
+        fail("write of 0x4100 first seen as the port entered reset was carried out (STATUS.STALLED 0)");
+      $display("write of 0x4100 raised %0d reg_clk cycle(s) after reg_rst_n fell: STALLED %b REJECTED %b", lead,
+               value[STALLED], value[REJECTED]);
+      pinned_clear_quiet("clear after a write raised in reg_rst_n");
+      clear_flags(5'b00001);
+    end
+    clear_output_plan();
+    drain("traffic across reg_rst_n");
+
+    // rst_n in every core cycle of a write of 0x4100 with STALLED and REJECTED set
+    for (int point = 0; point < 24; point++) begin
+      stall_traffic(2, MODE_PLANNED);
+      reg_write_word(ADDR_GEOMETRY_BOTTOM, 32'h0000_3310);
+      set_flag(REJECTED);
+      short_stall(3, "before a write across rst_n");
+      access_with_reset(1, 1, ADDR_STATUS, 32'h0000_4100, point * clk_period + 3.1, 0, completed, unused);
+      if (!completed) fail("write of 0x4100 lost across rst_n");
+      while (core_in_reset || !rst_n) @(negedge clk);
+      clear_output_plan();
+      read_status_raw(value);
+      if (value[STALLED] !== 1'b0 || value[REJECTED] !== 1'b0)
+        fail($sformatf("first access after rst_n %0.1f ns into a write: STATUS.STALLED %b REJECTED %b, expected 0",
+                       point * clk_period + 3.1, value[STALLED], value[REJECTED]));
+    end
+
+    // Both resets at their minimum length from random points of traffic with backpressure
+    for (int round = 0; round < 3; round++) begin
+      stall_traffic(12, MODE_RANDOM);
+      wait_cycles($urandom_range(2500, 300));
+      if ($urandom_range(1)) begin
+        reg_start(1, ADDR_STATUS, 32'h0000_4000);
+        #($urandom_range(400000) / 1000.0);
+      end else begin
+        @(negedge reg_clk);
+        #($urandom_range(60000) / 1000.0);
+      end
+      rst_n = 0;
+      reg_rst_n = 0;
+      stop_sources_for_reset();
+      access_open = 0;
+      rdata_known = 0;
+      stale_request = reg_req;
+      access_open = reg_req;
+      #(min_reset_ns());
+      rst_n = 1;
+      reg_rst_n = 1;
+      wait_port_ready();
+      if (reg_req) begin
+        repeat ($urandom_range(6, 1)) @(negedge reg_clk);
+        reg_req = 0;
+        stale_request = 0;
+        access_open = 0;
+        @(negedge reg_clk);
+      end
+      expect_stalled(0, "first access after both resets");
+      while (core_in_reset) @(negedge clk);
+      check_reset_values("after both resets");
+      begin
+        longint stalls_seen = stall_edges_total;
+        stall_traffic(20, MODE_RANDOM);
+        wait_cycles(50);
+        for (int waited = 0; stall_edges_total == stalls_seen; waited++) begin
+          @(negedge clk);
+          if (waited > 50000) fail("no stall under random backpressure after both resets");
+        end
+        wait_cycles(4);
+      end
+      expect_stalled(1, "backpressure after both resets");
+      drain("traffic after both resets");
+    end
+    stall_summary();
+    print_figures(0);
+  endtask
+
+  // Sustained traffic without and with backpressure
+  task automatic run_stall_workload();
+    logic [31:0] value;
+    longint reads = 0;
+    longint set_reads = 0;
+    stall_run_start();
+
+    // A whole frame with out_ready at 1: no stall, and every read gives 0
+    push_frames(1);
+    start_sources(MODE_FULL, MODE_FULL, MODE_FULL);
+    set_hold(0);
+    while (frames_out < 1) begin
+      wait_cycles(2000 + $urandom_range(500));
+      expect_stalled(0, "full-rate frame");
+      reads++;
+    end
+    if (stall_edges_total != 0) fail($sformatf("%0d stalls with out_ready at 1", stall_edges_total));
+    reg_expect(ADDR_FRAME_COUNT, 32'h1, "FRAME_COUNT after the full-rate frame");
+    $display("full-rate frame: %0d reads of STATUS, STALLED 0 in each", reads);
+
+    // Pinned stalls, then random backpressure: 1 from two edges after the first stall on, with
+    // pinned clears between
+    push_rows(300, 1);
+    out_mode = MODE_PLANNED;
+    clear_output_plan();
+    while (out_valid !== 1'b1) @(negedge clk);
+    pinned("one-cycle stall 1 edge before the read, in the workload", WORD_ANY, 1, 0, 1, 32'h0000_4000, 0);
+    pinned("one-cycle stall 2 edges before the read, in the workload", WORD_ANY, 2, 0, 1, 32'h0000_4000, 0);
+    pinned_clear_quiet("clear before the backpressure");
+    first_stall_from = core_edge + 1;
+    out_mode = MODE_RANDOM;
+    for (int round = 0; round < 40; round++) begin
+      longint rise;
+      longint c;
+      logic [31:0] unused;
+      wait_cycles(300 + $urandom_range(1500));
+      read_status_raw(value);
+      if (first_stall >= 0 && read_low >= first_stall + 2 && round < 4 && value[STALLED] !== 1'b1)
+        fail($sformatf("STATUS.STALLED 0 after the stall at edge %0d", first_stall));
+      if (value[STALLED] === 1'b1) set_reads++;
+      if (round % 4 == 3) begin
+        repeat (2) @(negedge reg_clk);
+        rise = reg_rises + 2;
+        while (perform_edge(rise) < 0) rise++;
+        c = perform_edge(rise);
+        model_clear_edge = c;
+        clear_planned = 1;
+        planned_access(rise, c, 1, ADDR_STATUS, 32'h0000_4000, unused);
+        clear_planned = 0;
+      end
+    end
+    if (set_reads < 10) fail($sformatf("STATUS.STALLED 1 in %0d of 40 reads under backpressure", set_reads));
+    drain("workload with backpressure");
+    expect_stalled(1, "after the workload with backpressure");
+    check_status("after the workload", 1);
+    $display("backpressure: %0d of 40 reads with STALLED 1", set_reads);
+    stall_summary();
+    print_figures(0);
+  endtask
+
   task automatic run_short();
     bring_up();
     load_table(0);
@@ -1675,6 +2530,10 @@
              clk_period, reg_period);
 
     case (test_name)
+      "stall_edges": run_stall_edges();
+      "stall_ends": run_stall_ends();
+      "stall_resets": run_stall_resets();
+      "stall_workload": run_stall_workload();
       "workload", "geometry": run_full_rate();
       "queue": run_queue(0);
       "adjacent": run_queue(1);
@@ -1687,6 +2546,8 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
+    $display("STATUS.STALLED: %0d reads checked against the stall model, %0d of them at 1, %0d left open",
+             stalled_reads_checked, stalled_reads_set, stalled_reads_open);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL %0d errors", errors);
     $finish;
