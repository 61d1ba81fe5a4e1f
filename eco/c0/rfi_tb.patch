--- a/tb/rfi_tb.sv
+++ b/tb/rfi_tb.sv
@@ -766,6 +766,12 @@
     end
   end
 
+  // apb_irq at the last falling pclk edge. When a read has just ended this is its access phase, and
+  // apb_irq there follows the interrupt bits as they stood when the read data was taken.
+  logic irq_at_fall = 1'b0;
+
+  always @(negedge pclk) irq_at_fall = apb_irq;
+
   // The master is reset with the slave, drops a transfer in flight and clears its bus, so a write cut
   // by the reset leaves none of its data on the bus
   always @(negedge presetn) begin
@@ -1748,6 +1754,12 @@
   localparam int          SWEEP_BIN = 100;
   int sweep_last = 8;
 
+  // Status sweep under core resets. With PERSIST at 1 the slot is back about 11,600 clk cycles after
+  // each release.
+  localparam int          STATUS_RESET_POINTS = 10;
+  localparam longint      STATUS_ACQUIRE_CLK = 11800;
+  localparam logic [31:0] STATUS_SWEEP_DET_CFG = 32'h0441A003;
+
   task automatic sweep_program();
     apb_write(REG_CTRL, 32'h3);
     apb_write(REG_ERASE_CFG, SWEEP_ERASE);
@@ -1832,6 +1844,44 @@
     table_word[address] = data[15:0];
   endtask
 
+  // Time after which both clocks repeat their phases, in ps
+  function automatic longint clocks_repeat_ps();
+    longint a;
+    longint b;
+    longint rest;
+    a = clk_period_ps;
+    b = PCLK_PERIOD_PS;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return clk_period_ps / a * PCLK_PERIOD_PS;
+  endfunction
+
+  // A read of a snapshot register while a core reset reaches the APB side. It gives the last
+  // snapshot or 0 in every field, and 0 only once IRQ_STATUS.CORE_RESET is set. With only that
+  // interrupt enabled, apb_irq in the read's access phase shows whether the bit was set when the
+  // read data was taken. After a read of 0 no read gives the snapshot again, so registers read in
+  // one pass never mix the two.
+  bit snapshot_cleared = 1'b0;
+
+  task automatic judge_snapshot_read(input logic [11:0] addr, input logic [31:0] fields, input logic [31:0] snapshot,
+                                     input string name, input string what);
+    logic [31:0] data;
+    apb_read(addr, data);
+    data &= fields;
+    if (data != 0 && data != (snapshot & fields)) begin
+      fail($sformatf("%s: %s reads %08h, neither the snapshot %08h nor 0", what, name, data, snapshot & fields));
+    end else if (data == 0 && !irq_at_fall) begin
+      fail($sformatf("%s: %s reads 0 with CORE_RESET not yet set, rst_n fell %0d ps before the read ended", what,
+                     name, now_ps() - reset_fall_ps));
+    end else if (data != 0 && snapshot_cleared) begin
+      fail($sformatf("%s: %s reads the snapshot %08h after a read of 0", what, name, data));
+    end
+    if (data == 0) snapshot_cleared = 1'b1;
+  endtask
+
   task automatic test_crossing();
     logic [31:0] data;
     logic [31:0] slot;
@@ -1851,6 +1901,12 @@
     logic [8:0]  address;
     string       what;
     bit          refused;
+    int          passes;
+    longint      repeat_ps;
+    bit          aligned;
+    longint      reset_length;
+    longint      release_step;
+    longint      fall_ps;
 
     watchdog("crossing setup", 120000);
     reset_both();
@@ -2089,8 +2145,7 @@
     end
 
     // Core reset in each clk cycle of a table read. A read that fails leaves TBL_DATA, TBL_ADDR and
-    // TBL_DONE alone. One that ends normally has returned the word, or 0 when rst_n fell less than
-    // three pclk cycles before it ended.
+    // TBL_DONE alone. One that ends normally has returned the word, however soon after rst_n fell.
     watchdog("table read core reset sweep", 400000);
     for (int k = -3; k <= table_last; k++) begin
       address = 9'(70 + k + 3);
@@ -2106,8 +2161,7 @@
       apb_read(REG_TBL_DATA, data);
       if (refused && data != 32'(table_word[0])) begin
         fail($sformatf("%s: TBL_DATA reads %08h, not the %04h it held", what, data, table_word[0]));
-      end else if (!refused && data != 32'(table_word[address]) &&
-                   !(data == 0 && read_end_ps - reset_fall_ps < 3 * PCLK_PERIOD_PS)) begin
+      end else if (!refused && data != 32'(table_word[address])) begin
         fail($sformatf("%s: TBL_DATA reads %08h, not word %0d (%04h), with rst_n falling %0d ps before the end", what,
                        data, address, table_word[address], read_end_ps - reset_fall_ps));
       end
@@ -2175,6 +2229,65 @@
       poll_status(STATUS_CORE_READY | STATUS_CFG_BUSY, STATUS_CORE_READY, 3000,
                   $sformatf("core ready after both resets at %0d", k));
     end
+
+    // Core reset in each clk cycle of a status transfer, with a slot on the tone and frames counted
+    // before each point. STATUS, SLOT0 and FFT_STAT are read back to back from before rst_n falls
+    // until apb_irq shows CORE_RESET set, and only then IRQ_STATUS, so that every read in between
+    // samples a snapshot register. Every core reset clears the slot, so PERSIST is set to 1 to have
+    // it back one frame after each point rather than three.
+    //
+    // The status transfers restart at each core reset's release and depend on nothing but the two
+    // clocks. Each release therefore comes a whole number of common clock periods after the one
+    // before, and each reset is one clk cycle shorter than the one before, so reset k falls k clk
+    // cycles later in the same transfer.
+    watchdog("status core reset sweep", 200000);
+    apb_write(REG_DET_CFG, STATUS_SWEEP_DET_CFG);
+    sweep_program();
+    apb_write(REG_IRQ_ENABLE, 32'h1 << IRQ_CORE_RESET);
+    repeat_ps = clocks_repeat_ps();
+    aligned = repeat_ps <= STATUS_ACQUIRE_CLK * clk_period_ps;
+    if (!aligned) repeat_ps = clk_period_ps;
+    reset_length = RESET_PS + longint'(STATUS_RESET_POINTS - 1) * clk_period_ps;
+    release_step = (STATUS_ACQUIRE_CLK * clk_period_ps + reset_length + repeat_ps - 1) / repeat_ps * repeat_ps;
+    $display("status transfer: core resets %0d us apart, %s", release_step / 1000000,
+             aligned ? $sformatf("at clk cycles 0..%0d of one transfer", STATUS_RESET_POINTS - 1) :
+                       "not aligned to a transfer because the clocks repeat too seldom");
+
+    // First release, which the points are timed from
+    pulse_reset(1'b1, 1'b0, now_ps() + 1000, RESET_PS);
+    for (int k = 0; k < STATUS_RESET_POINTS; k++) begin
+      what = $sformatf("status under a core reset at %0d", k);
+      fall_ps = reset_rise_ps + release_step - reset_length + longint'(k) * clk_period_ps;
+      poll_status(32'hFF03, 32'h0101, int'((fall_ps - now_ps()) / 1000) - 500, {what, ", slot before the reset"});
+      apb_read(REG_STATUS, status_before);
+      apb_read(REG_SLOT0, slot_before);
+      apb_read(REG_FFT_STAT, stat_before);
+      if (slot_before != (32'h00001000 | 32'(4 * SWEEP_BIN)) || stat_before[15:0] == 0) begin
+        fail($sformatf("%s: no snapshot before the reset, SLOT0 %08h, FFT_STAT %08h", what, slot_before, stat_before));
+      end
+      apb_write(REG_IRQ_STATUS, 32'h1F);
+      snapshot_cleared = 1'b0;
+      #(real'(fall_ps - 4 * PCLK_PERIOD_PS - now_ps()) / 1000.0);
+      fork
+        pulse_reset(1'b1, 1'b0, fall_ps, reset_length - longint'(k) * clk_period_ps);
+        begin
+          passes = 0;
+          while (!irq_at_fall) begin
+            judge_snapshot_read(REG_STATUS, STATUS_CORE_READY | 32'hFF00, status_before, "STATUS", what);
+            judge_snapshot_read(REG_SLOT0, 32'hFFFFFFFF, slot_before, "SLOT0", what);
+            judge_snapshot_read(REG_FFT_STAT, 32'hFFFFFFFF, stat_before, "FFT_STAT", what);
+            passes++;
+            if (passes == 10) begin
+              fail($sformatf("%s: apb_irq still low %0d ps after rst_n fell", what, now_ps() - reset_fall_ps));
+              break;
+            end
+          end
+          expect_read(REG_IRQ_STATUS, 32'h1 << IRQ_CORE_RESET, 32'h1 << IRQ_CORE_RESET, {what, ", CORE_RESET"});
+        end
+      join
+    end
+    apb_write(REG_IRQ_ENABLE, 32'h0);
+    apb_write(REG_IRQ_STATUS, 32'h1F);
     smp_on = 1'b0;
   endtask
 
