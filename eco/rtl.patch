Release 1.1 RTL change: IRQ_ENABLE at 0x018 (DONE_ENABLE, core register, reset 1),
irq_done registered from the done-pending bit AND DONE_ENABLE, IRQ bit 0 reads the
pending bit, ID version 0x02. Applied with patch -p1 to a copy of the 1.0 sources.

diff -ru a/rtl/pimd_apb_regs.sv b/rtl/pimd_apb_regs.sv
--- a/rtl/pimd_apb_regs.sv	2026-12-21 00:37:30.561279917 +0000
+++ b/rtl/pimd_apb_regs.sv	2026-12-21 00:48:59.715899762 +0000
@@ -40,7 +40,7 @@
 );
 
   localparam logic [15:0] ID_CODE = 16'h5049;
-  localparam logic [7:0]  VERSION = 8'h01;
+  localparam logic [7:0]  VERSION = 8'h02;
 
   localparam logic [11:0] ADDRESS_ID               = 12'h000;
   localparam logic [11:0] ADDRESS_CTRL             = 12'h004;
@@ -48,6 +48,7 @@
   localparam logic [11:0] ADDRESS_IRQ              = 12'h00C;
   localparam logic [11:0] ADDRESS_COARSE_CYCLES    = 12'h010;
   localparam logic [11:0] ADDRESS_MEM_DATA         = 12'h014;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE       = 12'h018;
   localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
   localparam logic [11:0] ADDRESS_FINE_THRESHOLD   = 12'h024;
   localparam logic [11:0] ADDRESS_ENERGY_FLOOR     = 12'h028;
@@ -133,7 +134,8 @@
                         || apb_paddr == ADDRESS_MEM_ADDR;
 
   assign select_core_rw = apb_paddr == ADDRESS_CTRL
-                       || apb_paddr == ADDRESS_IRQ;
+                       || apb_paddr == ADDRESS_IRQ
+                       || apb_paddr == ADDRESS_IRQ_ENABLE;
 
   assign select_core_read = apb_paddr == ADDRESS_STATUS
                          || apb_paddr == ADDRESS_COARSE_CYCLES
diff -ru a/rtl/pimd_core.sv b/rtl/pimd_core.sv
--- a/rtl/pimd_core.sv	2026-12-21 00:37:30.561628828 +0000
+++ b/rtl/pimd_core.sv	2026-12-21 00:48:59.718306841 +0000
@@ -58,6 +58,10 @@
   logic        command_done;
   logic        command_error;
   logic        irq_clear;
+  logic        irq_enable_write;
+  logic        done_pending;
+  logic        done_pending_next;
+  logic        done_enable;
   logic [31:0] coarse_threshold;
   logic [31:0] energy_floor;
   logic [15:0] velocity;
@@ -114,6 +118,7 @@
   logic       select_ctrl;
   logic       select_status;
   logic       select_irq;
+  logic       select_irq_enable;
   logic       select_cycles;
   logic       select_memory;
   logic       select_source;
@@ -127,6 +132,7 @@
   assign select_ctrl      = core_address == 12'h004;
   assign select_status    = core_address == 12'h008;
   assign select_irq       = core_address == 12'h00C;
+  assign select_irq_enable = core_address == 12'h018;
   assign select_cycles    = core_address == 12'h010;
   assign select_memory    = core_address == 12'h014;
   assign select_source    = (core_address[11:7] == 5'b00010) && (core_address[1:0] == 2'b00);
@@ -150,14 +156,15 @@
 
   always_comb begin
     if (core_write) begin
-      request_error = !select_ctrl && !select_irq;
+      request_error = !select_ctrl && !select_irq && !select_irq_enable;
     end else begin
-      request_error = !(select_ctrl || select_status || select_irq || select_cycles || select_source || select_candidate || memory_read);
+      request_error = !(select_ctrl || select_status || select_irq || select_irq_enable || select_cycles || select_source || select_candidate || memory_read);
     end
   end
 
   assign command_valid  = core_request && core_write && select_ctrl;
   assign irq_clear      = core_request && core_write && select_irq && core_write_data[0];
+  assign irq_enable_write = core_request && core_write && select_irq_enable;
   assign candidate_load = core_request && !core_write && select_candidate && !core_address[2];
 
   // Response pipeline
@@ -209,6 +216,7 @@
   logic       answer_command_q;
   logic       answer_status_q;
   logic       answer_irq_q;
+  logic       answer_irq_enable_q;
   logic       answer_cycles_q;
   logic       answer_memory_q;
   logic       answer_source_q;
@@ -222,6 +230,7 @@
       answer_command_q        <= 1'b0;
       answer_status_q         <= 1'b0;
       answer_irq_q            <= 1'b0;
+      answer_irq_enable_q     <= 1'b0;
       answer_cycles_q         <= 1'b0;
       answer_memory_q         <= 1'b0;
       answer_source_q         <= 1'b0;
@@ -233,6 +242,7 @@
       answer_command_q        <= core_write && select_ctrl;
       answer_status_q         <= !core_write && select_status;
       answer_irq_q            <= !core_write && select_irq;
+      answer_irq_enable_q     <= !core_write && select_irq_enable;
       answer_cycles_q         <= !core_write && select_cycles;
       answer_memory_q         <= memory_read;
       answer_source_q         <= !core_write && select_source;
@@ -318,7 +328,8 @@
   assign status_word = {8'd0, hits_visible ? hit_count : 8'd0, 4'd0, sources, 1'b0, low_energy, lane_overflow, capture_valid, !stopped, state};
 
   assign register_word = ({32{answer_status_q}} & status_word)
-                       | ({32{answer_irq_q}} & {31'd0, irq_done})
+                       | ({32{answer_irq_q}} & {31'd0, done_pending})
+                       | ({32{answer_irq_enable_q}} & {31'd0, done_enable})
                        | ({32{answer_cycles_q}} & {16'd0, coarse_cycles})
                        | ({32{answer_source_q}} & source_word_q)
                        | ({32{answer_candidate_low_q}} & {2'd0, r3_data_q[29:16], 6'd0, r3_data_q[39:30]})
@@ -411,9 +422,28 @@
     .hits_visible              (hits_visible),
     .sources                   (sources),
     .coarse_cycles             (coarse_cycles),
-    .irq_done                  (irq_done)
+    .irq_done                  (done_pending),
+    .irq_done_next             (done_pending_next)
   );
 
+  // Done interrupt enable
+  // irq_done is registered from the next values of the pending bit and
+  // DONE_ENABLE, so that it equals their AND in every cycle and still comes
+  // straight from a flop.
+  logic done_enable_next;
+
+  assign done_enable_next = irq_enable_write ? core_write_data[0] : done_enable;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      done_enable <= 1'b1;
+      irq_done    <= 1'b0;
+    end else begin
+      done_enable <= done_enable_next;
+      irq_done    <= done_pending_next && done_enable_next;
+    end
+  end
+
   // Capture front
   logic        full_write;
   logic [8:0]  full_address;
diff -ru a/rtl/pimd_sequencer.sv b/rtl/pimd_sequencer.sv
--- a/rtl/pimd_sequencer.sv	2026-12-21 00:37:30.562194553 +0000
+++ b/rtl/pimd_sequencer.sv	2026-12-21 00:49:06.167325189 +0000
@@ -56,7 +56,8 @@
   output logic        hits_visible,
   output logic [3:0]  sources,
   output logic [15:0] coarse_cycles,
-  output logic        irq_done
+  output logic        irq_done,
+  output logic        irq_done_next
 );
 
   localparam logic [2:0] IDLE     = 3'd0;
@@ -320,7 +321,19 @@
     end
   end
 
-  // Done interrupt
+  // Done pending bit
+  // The flop keeps its release 1.0 name and logic, so that 1.1 could be made as
+  // an ECO on the 1.0 layout. The core masks it with DONE_ENABLE for the port,
+  // from its next value.
+  always_comb begin
+    irq_done_next = irq_done;
+    if ((state_d == DONE) && (state_q != DONE)) begin
+      irq_done_next = 1'b1;
+    end else if (irq_clear || do_start || do_rerun || do_abort) begin
+      irq_done_next = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_done <= 1'b0;
