--- a/rtl/pcc_regs.sv
+++ b/rtl/pcc_regs.sv
@@ -1,7 +1,9 @@
 // Register port and the core's register file. The reg_clk side captures an
 // access in registers and raises a request level, which the core answers with
 // an acknowledge level once the access is done and any read data is held in a
-// register. Only the levels are reset, which keeps a cut access whole.
+// register. Only the port's levels are reset, which keeps a cut access whole,
+// and the core's side of the handshake follows the port's request level alone,
+// so a core reset never loses a request or an acknowledge that the port holds.
 
 module pcc_regs #(
   parameter int LANES = 8
@@ -125,9 +127,11 @@
     .q       (acknowledge_port)
   );
 
+  // No core reset here: a request that the port still holds must not look new
+  // to the core once it leaves reset.
   pcc_sync #(.RESET_VALUE(1'b0)) u_request_sync (
     .clk     (clk),
-    .reset_n (reset_n),
+    .reset_n (1'b1),
     .d       (request),
     .q       (request_core)
   );
@@ -248,12 +252,13 @@
   end
 
   // Acknowledge level and read data
+  // The level falls only after the request has fallen, also in a core reset,
+  // so an access done just before the reset is not done again after it. In
+  // reset nothing is acknowledged, and the request waits.
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
-      acknowledge <= 1'b0;
-    end else if (!request_core) begin
+    if (!request_core) begin
       acknowledge <= 1'b0;
-    end else if (table_write || read_capture || register_access) begin
+    end else if (reset_n && (table_write || read_capture || register_access)) begin
       acknowledge <= 1'b1;
     end
   end
