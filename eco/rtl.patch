diff -ru a/rtl/marabou_pcc.sv b/rtl/marabou_pcc.sv
--- a/rtl/marabou_pcc.sv	2026-12-26 10:34:05.476708311 +0000
+++ b/rtl/marabou_pcc.sv	2026-12-26 10:34:05.655653286 +0000
@@ -81,6 +81,7 @@
   logic [3:0]  error_set;
   logic        align_set;
   logic        frame_done;
+  logic        stall;
 
   pcc_regs #(
     .LANES (LANES)
@@ -108,7 +109,8 @@
     .in_frame        (in_frame),
     .error_set       (error_set),
     .align_set       (align_set),
-    .frame_done      (frame_done)
+    .frame_done      (frame_done),
+    .stall           (stall)
   );
 
   // Input and join
@@ -295,7 +297,8 @@
     .out_sof      (out_sof),
     .out_last     (out_last),
     .word_sent    (word_sent),
-    .frame_done   (frame_done)
+    .frame_done   (frame_done),
+    .stall        (stall)
   );
 
 endmodule
diff -ru a/rtl/pcc_regs.sv b/rtl/pcc_regs.sv
--- a/rtl/pcc_regs.sv	2026-12-26 10:34:05.477063336 +0000
+++ b/rtl/pcc_regs.sv	2026-12-26 10:34:05.655889239 +0000
@@ -32,7 +32,8 @@
   input  logic        in_frame,
   input  logic [3:0]  error_set,
   input  logic        align_set,
-  input  logic        frame_done
+  input  logic        frame_done,
+  input  logic        stall
 );
 
   localparam logic [16:0] GEOMETRY_MASK = 17'h17777;
@@ -69,6 +70,8 @@
   logic        geometry_reject;
   logic [5:0]  flags_clear;
   logic [5:0]  flags_set;
+  logic        stalled;
+  logic        stalled_clear;
 
   // Request side
   // After a reset the port waits for reg_req low and for the acknowledge level
@@ -154,7 +157,7 @@
     case (access_addr)
       16'h0000: register_value = {24'h504301, 8'(LANES)};
       16'h0001: register_value = {30'd0, marker, hold};
-      16'h0002: register_value = {18'd0, flags, 6'd0, in_frame, idle};
+      16'h0002: register_value = {17'd0, stalled, flags, 6'd0, in_frame, idle};
       16'h0003: register_value = {16'd0, frame_count};
       16'h0010: register_value = {15'd0, geometry_bottom};
       16'h0011: register_value = {15'd0, geometry_top};
@@ -178,6 +181,20 @@
     end
   end
 
+  // STALLED (release 2.2), set by the registered stall condition. It is one
+  // register with a load enable and no reset pin: it loads on a set, a clear
+  // or the core reset, and takes the set unless the core is in reset. A set
+  // in the cycle of its clear wins.
+  assign stalled_clear = perform && access_write && access_addr == 16'h0002 && access_wdata[14];
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      stalled <= 1'b0;
+    end else if (stall || stalled_clear) begin
+      stalled <= stall;
+    end
+  end
+
   // Control and geometry
   always_ff @(posedge clk) begin
     if (!reset_n) begin
diff -ru a/rtl/pcc_remap.sv b/rtl/pcc_remap.sv
--- a/rtl/pcc_remap.sv	2026-12-26 10:34:05.477131364 +0000
+++ b/rtl/pcc_remap.sv	2026-12-26 10:34:05.655312608 +0000
@@ -23,7 +23,8 @@
   output logic         out_last,
 
   output logic         word_sent,
-  output logic         frame_done
+  output logic         frame_done,
+  output logic         stall
 );
 
   localparam int DEPTH = 7;
@@ -225,6 +226,14 @@
   // Handshake
   assign word_sent = pop;
 
+  // Stall condition for STATUS.STALLED (release 2.2): the output held, taken
+  // at the edge and carried in one register without reset beside the queue,
+  // which is the register on the long wire to the register file. After reset
+  // it is 0 from the second edge on, since out_valid is then 0.
+  always_ff @(posedge clk) begin
+    stall <= out_valid & ~pop;
+  end
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       frame_done <= 1'b0;
