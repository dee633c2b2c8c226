Release 2.3 testbench: the ID reads revision 4 (0x504914NN), in the package that both the
main bench and the grade bench check it against. Applied with patch -p1 after the 2.2
patches and the 2.3 ID patch, to a copy of the sources.

diff -ru a/tb/pimd_tb_pkg.sv b/tb/pimd_tb_pkg.sv
--- a/tb/pimd_tb_pkg.sv
+++ b/tb/pimd_tb_pkg.sv
@@ -23,7 +23,7 @@
   localparam logic [31:0] CTRL_RERUN = 32'h2;
   localparam logic [31:0] CTRL_ABORT = 32'h4;
 
-  localparam logic [31:0] ID_UPPER = 32'h5049_1300;
+  localparam logic [31:0] ID_UPPER = 32'h5049_1400;
 
   // Sequencer states
   localparam int STATE_IDLE     = 0;
