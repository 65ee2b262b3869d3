--- a/tb/pulse_sequencer_tb.sv
+++ b/tb/pulse_sequencer_tb.sv
@@ -1343,7 +1343,7 @@
         fail("response to the access across a core reset malformed");
     end
     phase("first accesses after the short core reset");
-    ring_expect(16'hFF01, 32'h2, "RING_STATUS after an access ended by core reset");
+    ring_expect(16'hFF01, 32'h6, "RING_STATUS after an access ended by core reset");
     ring_expect(ADDR_LEAD, 12, "LEAD after the short core reset");
     ring_expect(16'hFF01, 32'h0, "RING_STATUS after a completed core access");
 
@@ -1352,7 +1352,7 @@
     begin
       bit [31:0] id_value;
       ring_read(16'hFF00, id_value);
-      if (id_value != 32'h50530001) fail($sformatf("RING_ID %0h in core reset", id_value));
+      if (id_value != 32'h50530002) fail($sformatf("RING_ID %0h in core reset", id_value));
       ring_read(16'hFF01, value);
       if (value[0] != 1'b1) fail($sformatf("RING_STATUS %0h in core reset", value));
       ring_read(ADDR_CONTROL, value, STATUS_CORE_RESET);
@@ -1381,7 +1381,7 @@
     release_resets();
 
     phase("reset values");
-    ring_expect(16'hFF00, 32'h50530001, "RING_ID");
+    ring_expect(16'hFF00, 32'h50530002, "RING_ID");
     ring_expect(16'hFF01, 0, "RING_STATUS");
     ring_expect(ADDR_CONTROL, 0, "CONTROL");
     ring_expect(ADDR_LEAD, 12, "LEAD");
