diff -ru a/rtl/marabou_pcc.sv b/rtl/marabou_pcc.sv
--- a/rtl/marabou_pcc.sv
+++ b/rtl/marabou_pcc.sv
@@ -68,6 +68,7 @@
 
   // Registers
   logic        hold;
+  logic        marker;
   logic [16:0] geometry_bottom;
   logic [16:0] geometry_top;
   logic        table_write;
@@ -78,6 +79,7 @@
   logic        idle;
   logic        in_frame;
   logic [3:0]  error_set;
+  logic        align_set;
   logic        frame_done;
 
   pcc_regs #(
@@ -94,6 +96,7 @@
     .clk             (clk),
     .reset_n         (reset_n),
     .hold            (hold),
+    .marker          (marker),
     .geometry_bottom (geometry_bottom),
     .geometry_top    (geometry_top),
     .table_write     (table_write),
@@ -104,6 +107,7 @@
     .idle            (idle),
     .in_frame        (in_frame),
     .error_set       (error_set),
+    .align_set       (align_set),
     .frame_done      (frame_done)
   );
 
@@ -128,6 +132,7 @@
     .reset_n         (reset_n),
     .hold            (hold),
     .rows_descending ({geometry_top[16], geometry_bottom[16]}),
+    .marker_check    (marker),
     .pix_valid       (pix_valid),
     .pix_ready       (pix_ready),
     .pix_sof         (pix_sof),
@@ -150,7 +155,8 @@
     .word_sent       (word_sent),
     .idle            (idle),
     .in_frame        (in_frame),
-    .error_set       (error_set)
+    .error_set       (error_set),
+    .align_set       (align_set)
   );
 
   // Deadtime table
diff -ru a/rtl/pcc_input.sv b/rtl/pcc_input.sv
--- a/rtl/pcc_input.sv
+++ b/rtl/pcc_input.sv
@@ -11,6 +11,7 @@
   input  logic                reset_n,
   input  logic                hold,
   input  logic [1:0]          rows_descending,
+  input  logic                marker_check,
 
   // Pixel port
   input  logic                pix_valid,
@@ -43,7 +44,8 @@
   // Status
   output logic                idle,
   output logic                in_frame,
-  output logic [3:0]          error_set
+  output logic [3:0]          error_set,
+  output logic                align_set
 );
 
   localparam int WORDS = (1024 + LANES - 1) / LANES;
@@ -180,7 +182,8 @@
   end
 
   // Coefficient queue
-  // Bits 15:13 of every coefficient are ignored and not stored.
+  // Bits 15:13 of every coefficient are ignored and not stored, but for the
+  // frame marker in bit 13 of word 0, which is kept beside each entry.
   logic [LANES*13-1:0] coef_entry [2];
   logic [LANES*13-1:0] coef_word;
   logic                coef_push;
@@ -199,9 +202,12 @@
   assign coef_push       = coef_valid & coef_ready;
   assign coef_count_next = coef_count + {1'b0, coef_push} - {1'b0, coef_pop};
 
+  logic [1:0]          coef_marker;
+
   always_ff @(posedge clk) begin
     if (coef_push) begin
-      coef_entry[coef_write] <= coef_word;
+      coef_entry[coef_write]  <= coef_word;
+      coef_marker[coef_write] <= coef_data[13];
     end
   end
 
@@ -332,6 +338,21 @@
     end
   end
 
+  // Frame marker check
+  // With the check on, a coefficient word taken by the join must carry the
+  // marker exactly when it is word 0 of row 0.
+  logic marker_expected;
+
+  assign marker_expected = row == 9'd0 && word == 8'd0;
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      align_set <= 1'b0;
+    end else begin
+      align_set <= marker_check && coef_pop && coef_marker[coef_read] != marker_expected;
+    end
+  end
+
   // Output words owed by the rows already joined
   logic [11:0] pending;
   logic        gap_row;
diff -ru a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -20,6 +20,7 @@
   input  logic        clk,
   input  logic        reset_n,
   output logic        hold,
+  output logic        marker,
   output logic [16:0] geometry_bottom,
   output logic [16:0] geometry_top,
   output logic        table_write,
@@ -30,6 +31,7 @@
   input  logic        idle,
   input  logic        in_frame,
   input  logic [3:0]  error_set,
+  input  logic        align_set,
   input  logic        frame_done
 );
 
@@ -59,14 +61,14 @@
   logic        perform;
   logic        is_table;
   logic        geometry_valid;
-  logic [4:0]  flags;
+  logic [5:0]  flags;
   logic [15:0] frame_count;
   logic [31:0] register_value;
   logic        register_access;
   logic        table_reject;
   logic        geometry_reject;
-  logic [4:0]  flags_clear;
-  logic [4:0]  flags_set;
+  logic [5:0]  flags_clear;
+  logic [5:0]  flags_set;
 
   // Request side
   // After a reset the port waits for reg_req low and for the acknowledge level
@@ -151,8 +153,8 @@
   always_comb begin
     case (access_addr)
       16'h0000: register_value = {24'h504301, 8'(LANES)};
-      16'h0001: register_value = {31'd0, hold};
-      16'h0002: register_value = {19'd0, flags, 6'd0, in_frame, idle};
+      16'h0001: register_value = {30'd0, marker, hold};
+      16'h0002: register_value = {18'd0, flags, 6'd0, in_frame, idle};
       16'h0003: register_value = {16'd0, frame_count};
       16'h0010: register_value = {15'd0, geometry_bottom};
       16'h0011: register_value = {15'd0, geometry_top};
@@ -165,12 +167,12 @@
   assign table_reject    = perform && is_table && !idle;
   assign geometry_reject = perform && access_write && (access_addr == 16'h0010 || access_addr == 16'h0011)
                            && !(idle && geometry_valid);
-  assign flags_clear     = (perform && access_write && access_addr == 16'h0002) ? access_wdata[12:8] : 5'd0;
-  assign flags_set       = {error_set, table_reject | geometry_reject};
+  assign flags_clear     = (perform && access_write && access_addr == 16'h0002) ? access_wdata[13:8] : 6'd0;
+  assign flags_set       = {align_set, error_set, table_reject | geometry_reject};
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      flags <= 5'd0;
+      flags <= 6'd0;
     end else begin
       flags <= (flags & ~flags_clear) | flags_set;
     end
@@ -180,11 +182,13 @@
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       hold            <= 1'b1;
+      marker          <= 1'b0;
       geometry_bottom <= BOTTOM_RESET;
       geometry_top    <= TOP_RESET;
     end else if (perform && access_write) begin
       if (access_addr == 16'h0001) begin
-        hold <= access_wdata[0];
+        hold   <= access_wdata[0];
+        marker <= access_wdata[1];
       end
       if (access_addr == 16'h0010 && idle && geometry_valid) begin
         geometry_bottom <= access_wdata[16:0] & GEOMETRY_MASK;
