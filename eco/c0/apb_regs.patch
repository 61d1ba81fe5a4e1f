--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -800,10 +800,11 @@
     end
   end
 
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      table_read_core <= '0;
-    end else if (table_wait & tbl_ack) begin
+  // No core reset on the read word. The acknowledge toggle may already be on
+  // its way to the APB side when the reset lands, and the word must still be
+  // there when that side takes it.
+  always_ff @(posedge clk) begin
+    if (table_wait & tbl_ack) begin
       table_read_core <= tbl_rdata;
     end
   end
@@ -831,10 +832,10 @@
     end
   end
 
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n) begin
-      status_core <= '0;
-    end else if (status_load) begin
+  // No core reset on the snapshot either, for the same reason: a copy that the
+  // reset's own request toggle starts takes the last whole snapshot.
+  always_ff @(posedge clk) begin
+    if (status_load) begin
       status_core <= {core_ok, overrun_count, fft_max_cycles, slot_active, slot_trained,
                       slot_erasing, slot_age, slot_centre};
     end
