Release 2.3 four-state check: the ID reads grade 1 and revision 4 (0x504914NN). Applied
with patch -p1 after the 2.2 patches, to a copy of the sources.

diff -ru a/tests/four_state/four_state_tb.sv b/tests/four_state/four_state_tb.sv
--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -140,7 +140,7 @@
     repeat (10) @(posedge pclk);
 
     // Local registers
-    read_expect(ADDRESS_ID, 32'h5049_1300, 1'b0, 32'hFFFF_FF00);
+    read_expect(ADDRESS_ID, 32'h5049_1400, 1'b0, 32'hFFFF_FF00);
     read_expect(ADDRESS_ENERGY_FLOOR, 32'd1, 1'b0);
     write_register(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678);
     read_expect(ADDRESS_COARSE_THRESHOLD, 32'h1234_5678, 1'b0);
@@ -155,7 +155,7 @@
 
     // Idle inputs
     repeat (IDLE_CORE_CYCLES) @(posedge clk_core);
-    read_expect(ADDRESS_ID, 32'h5049_1300, 1'b0, 32'hFFFF_FF00);
+    read_expect(ADDRESS_ID, 32'h5049_1400, 1'b0, 32'hFFFF_FF00);
 
     if (misses > REPORT_LIMIT)
       $display("FOUR-STATE %0d more misses not shown", misses - REPORT_LIMIT);
