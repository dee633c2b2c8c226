Release 1.1 four-state check: the ID reads version 0x02, and IRQ_ENABLE reads its reset
value 1. Applied with patch -p1 to a copy of the 1.0 sources.

diff -ru a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv	2026-12-21 01:01:55.600212586 +0000
+++ b/tests/four_state/four_state_tb.sv	2026-12-21 01:01:55.843980982 +0000
@@ -8,6 +8,7 @@
   localparam int REPORT_LIMIT = 10;
 
   localparam logic [11:0] ADDRESS_ID = 12'h000;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h018;
   localparam logic [11:0] ADDRESS_STATUS = 12'h008;
   localparam logic [11:0] ADDRESS_IRQ = 12'h00C;
   localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
@@ -139,7 +140,7 @@
     repeat (10) @(posedge pclk);
 
     // Local registers
-    read_expect(ADDRESS_ID, 32'h5049_0100, 1'b0, 32'hFFFF_FF00);
+    read_expect(ADDRESS_ID, 32'h5049_0200, 1'b0, 32'hFFFF_FF00);
     read_expect(ADDRESS_ENERGY_FLOOR, 32'd1, 1'b0);
     write_register(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678);
     read_expect(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678, 1'b0);
@@ -150,10 +151,11 @@
     // Core registers through the crossing
     read_expect(ADDRESS_STATUS, 32'd0, 1'b0, 32'h0000_001F);
     read_expect(ADDRESS_IRQ, 32'd0, 1'b0);
+    read_expect(ADDRESS_IRQ_ENABLE, 32'd1, 1'b0);
 
     // Idle inputs
     repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
-    read_expect(ADDRESS_ID, 32'h5049_0100, 1'b0, 32'hFFFF_FF00);
+    read_expect(ADDRESS_ID, 32'h5049_0200, 1'b0, 32'hFFFF_FF00);
 
     if (misses > REPORT_LIMIT)
       $display("FOUR-STATE %0d more misses not shown", misses - REPORT_LIMIT);
