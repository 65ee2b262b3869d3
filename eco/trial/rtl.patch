--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -27,7 +27,7 @@
   localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
 
   localparam logic [23:0] RING_ID_BASE = 24'h50_5300;
-  localparam logic [7:0] REVISION = 8'd1;
+  localparam logic [7:0] REVISION = 8'd2;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -42,6 +42,7 @@
   logic [2:0]  send_index;
   logic [1:0]  status;
   logic        last_core_reset;
+  logic        core_reset_seen;
   logic        acknowledge_synced;
 
   logic [1:0]  in_op;
@@ -119,7 +120,7 @@
     end else if (!ring_write) begin
       // Answer a read in place of the request data; a write answers with its own data
       if (answer_local)
-        ring_write_data <= ring_address[0] ? {30'd0, last_core_reset, core_in_reset} : ring_id;
+        ring_write_data <= ring_address[0] ? {29'd0, core_reset_seen, last_core_reset, core_in_reset} : ring_id;
       if (answer_core_reset)
         ring_write_data <= '0;
       if (answer_core)
@@ -172,6 +173,16 @@
     end
   end
 
+  // Flag an access answered with the core-reset status until RING_STATUS is read
+  always_ff @(posedge clock) begin
+    if (reset)
+      core_reset_seen <= 1'b0;
+    else if (answer_core_reset)
+      core_reset_seen <= 1'b1;
+    else if (answer_local && ring_address[0] && !ring_write)
+      core_reset_seen <= 1'b0;
+  end
+
   // Keep the status of the answer
   always_ff @(posedge clock) begin
     if (answer_local)
