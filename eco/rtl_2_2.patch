Release 2.2 RTL change: STATUS[7] capture gap, one register in the capture front;
ID[15:12] grade 1 and ID[11:8] revision 3 (0x504913NN). Applied with patch -p1 after
the 2.0 patches, to a copy of the sources.
diff -ru a/rtl/pimd_apb_regs.sv b/rtl/pimd_apb_regs.sv
--- a/rtl/pimd_apb_regs.sv
+++ b/rtl/pimd_apb_regs.sv
@@ -40,7 +40,9 @@
 );
 
   localparam logic [15:0] ID_CODE = 16'h5049;
-  localparam logic [7:0]  VERSION = 8'h02;
+  // ID[15:12] is the grade (1: 153.6 MHz) and ID[11:8] the revision (3).
+  localparam logic [3:0]  GRADE    = 4'h1;
+  localparam logic [3:0]  REVISION = 4'h3;
 
   localparam logic [11:0] ADDRESS_ID               = 12'h000;
   localparam logic [11:0] ADDRESS_CTRL             = 12'h004;
@@ -150,7 +152,7 @@
   always_comb begin
     local_read_data = 32'd0;
     case (apb_paddr)
-      ADDRESS_ID:               local_read_data = {ID_CODE, VERSION, 8'(LANES)};
+      ADDRESS_ID:               local_read_data = {ID_CODE, GRADE, REVISION, 8'(LANES)};
       ADDRESS_COARSE_THRESHOLD: local_read_data = coarse_threshold_q;
       ADDRESS_FINE_THRESHOLD:   local_read_data = fine_threshold_q;
       ADDRESS_ENERGY_FLOOR:     local_read_data = energy_floor_q;
diff -ru a/rtl/pimd_capture.sv b/rtl/pimd_capture.sv
--- a/rtl/pimd_capture.sv
+++ b/rtl/pimd_capture.sv
@@ -25,6 +25,7 @@
   input  logic        abort,
   output logic        started,
   output logic        done,
+  output logic        gap,
 
   // Full-rate basis, receive and residual
   output logic        full_write,
@@ -147,6 +148,26 @@
 
   assign started = started_q;
 
+  // Capture gap
+  // Set by any cycle of the capture window (after sample 0 is taken, up to the
+  // 4,096th valid sample) in which the capture is not killed and the registered
+  // valid is low: a sample is missing there. Cleared when the registered arm
+  // rises, which is the START that opens a new capture. RERUN does not arm the
+  // capture and ABORT only kills it, so both leave the bit as it is.
+  logic gap_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gap_q <= 1'b0;
+    end else if (arm_q && !arm_delayed_q) begin
+      gap_q <= 1'b0;
+    end else if (capturing_q && !kill && !bus_valid_q) begin
+      gap_q <= 1'b1;
+    end
+  end
+
+  assign gap = gap_q;
+
   // Stage flags
   logic sample_valid_q;
   logic sample_first_q;
diff -ru a/rtl/pimd_core.sv b/rtl/pimd_core.sv
--- a/rtl/pimd_core.sv
+++ b/rtl/pimd_core.sv
@@ -80,6 +80,7 @@
   logic        engine_idle;
   logic        capture_valid;
   logic        low_energy;
+  logic        capture_gap;
   logic        hits_visible;
   logic [3:0]  sources;
   logic [15:0] coarse_cycles;
@@ -325,7 +326,7 @@
     end
   end
 
-  assign status_word = {8'd0, hits_visible ? hit_count : 8'd0, 4'd0, sources, 1'b0, low_energy, lane_overflow, capture_valid, !stopped, state};
+  assign status_word = {8'd0, hits_visible ? hit_count : 8'd0, 4'd0, sources, capture_gap, low_energy, lane_overflow, capture_valid, !stopped, state};
 
   assign register_word = ({32{answer_status_q}} & status_word)
                        | ({32{answer_irq_q}} & {31'd0, done_pending})
@@ -468,6 +469,7 @@
     .abort                  (capture_abort),
     .started                (capture_started),
     .done                   (capture_done),
+    .gap                    (capture_gap),
     .full_write             (full_write),
     .full_address           (full_address),
     .full_basis_data        (full_basis_data),
