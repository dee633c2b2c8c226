Release 1.1 RTL change: IRQ_ENABLE at 0x018 (DONE_ENABLE, core register, reset 1),
irq_done registered from the done-pending bit AND DONE_ENABLE, IRQ bit 0 reads the
pending bit, ID version 0x02. Applied with patch -p1 to a copy of the 1.0 sources.

diff -ru a/rtl/pimd_apb_regs.sv b/rtl/pimd_apb_regs.sv
--- a/rtl/pimd_apb_regs.sv	2026-12-21 00:37:30.561279917 +0000
+++ b/rtl/pimd_apb_regs.sv	2026-12-21 00:37:30.871410133 +0000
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
+++ b/rtl/pimd_core.sv	2026-12-21 00:37:30.872152957 +0000
@@ -58,6 +58,9 @@
   logic        command_done;
   logic        command_error;
   logic        irq_clear;
+  logic        irq_enable_write;
+  logic        done_pending;
+  logic        done_enable;
   logic [31:0] coarse_threshold;
   logic [31:0] energy_floor;
   logic [15:0] velocity;
@@ -114,6 +117,7 @@
   logic       select_ctrl;
   logic       select_status;
   logic       select_irq;
+  logic       select_irq_enable;
   logic       select_cycles;
   logic       select_memory;
   logic       select_source;
@@ -127,6 +131,7 @@
   assign select_ctrl      = core_address == 12'h004;
   assign select_status    = core_address == 12'h008;
   assign select_irq       = core_address == 12'h00C;
+  assign select_irq_enable = core_address == 12'h018;
   assign select_cycles    = core_address == 12'h010;
   assign select_memory    = core_address == 12'h014;
   assign select_source    = (core_address[11:7] == 5'b00010) && (core_address[1:0] == 2'b00);
@@ -150,14 +155,15 @@
 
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
@@ -209,6 +215,7 @@
   logic       answer_command_q;
   logic       answer_status_q;
   logic       answer_irq_q;
+  logic       answer_irq_enable_q;
   logic       answer_cycles_q;
   logic       answer_memory_q;
   logic       answer_source_q;
@@ -222,6 +229,7 @@
       answer_command_q        <= 1'b0;
       answer_status_q         <= 1'b0;
       answer_irq_q            <= 1'b0;
+      answer_irq_enable_q     <= 1'b0;
       answer_cycles_q         <= 1'b0;
       answer_memory_q         <= 1'b0;
       answer_source_q         <= 1'b0;
@@ -233,6 +241,7 @@
       answer_command_q        <= core_write && select_ctrl;
       answer_status_q         <= !core_write && select_status;
       answer_irq_q            <= !core_write && select_irq;
+      answer_irq_enable_q     <= !core_write && select_irq_enable;
       answer_cycles_q         <= !core_write && select_cycles;
       answer_memory_q         <= memory_read;
       answer_source_q         <= !core_write && select_source;
@@ -318,7 +327,8 @@
   assign status_word = {8'd0, hits_visible ? hit_count : 8'd0, 4'd0, sources, 1'b0, low_energy, lane_overflow, capture_valid, !stopped, state};
 
   assign register_word = ({32{answer_status_q}} & status_word)
-                       | ({32{answer_irq_q}} & {31'd0, irq_done})
+                       | ({32{answer_irq_q}} & {31'd0, done_pending})
+                       | ({32{answer_irq_enable_q}} & {31'd0, done_enable})
                        | ({32{answer_cycles_q}} & {16'd0, coarse_cycles})
                        | ({32{answer_source_q}} & source_word_q)
                        | ({32{answer_candidate_low_q}} & {2'd0, r3_data_q[29:16], 6'd0, r3_data_q[39:30]})
@@ -376,6 +386,8 @@
     .command_rerun             (core_write_data[1]),
     .command_abort             (core_write_data[2]),
     .irq_clear                 (irq_clear),
+    .irq_enable_write          (irq_enable_write),
+    .irq_enable_data           (core_write_data[0]),
     .pclk_domain_ready         (pclk_domain_ready),
     .command_done              (command_done),
     .command_error             (command_error),
@@ -411,6 +423,8 @@
     .hits_visible              (hits_visible),
     .sources                   (sources),
     .coarse_cycles             (coarse_cycles),
+    .done_pending              (done_pending),
+    .done_enable               (done_enable),
     .irq_done                  (irq_done)
   );
 
diff -ru a/rtl/pimd_sequencer.sv b/rtl/pimd_sequencer.sv
--- a/rtl/pimd_sequencer.sv	2026-12-21 00:37:30.562194553 +0000
+++ b/rtl/pimd_sequencer.sv	2026-12-21 00:37:30.872441763 +0000
@@ -13,6 +13,8 @@
   input  logic        command_rerun,
   input  logic        command_abort,
   input  logic        irq_clear,
+  input  logic        irq_enable_write,
+  input  logic        irq_enable_data,
   input  logic        pclk_domain_ready,
   output logic        command_done,
   output logic        command_error,
@@ -56,6 +58,8 @@
   output logic        hits_visible,
   output logic [3:0]  sources,
   output logic [15:0] coarse_cycles,
+  output logic        done_pending,
+  output logic        done_enable,
   output logic        irq_done
 );
 
@@ -321,13 +325,32 @@
   end
 
   // Done interrupt
+  // The pending bit is set on entering DONE and cleared by an IRQ clear, START,
+  // RERUN and ABORT; the entry wins. DONE_ENABLE masks it at the port. irq_done
+  // is registered from the next values of both, so it equals their AND in every
+  // cycle and still comes straight from a flop.
+  logic done_pending_d;
+  logic done_enable_d;
+
+  always_comb begin
+    done_pending_d = done_pending;
+    if ((state_d == DONE) && (state_q != DONE)) begin
+      done_pending_d = 1'b1;
+    end else if (irq_clear || do_start || do_rerun || do_abort) begin
+      done_pending_d = 1'b0;
+    end
+    done_enable_d = irq_enable_write ? irq_enable_data : done_enable;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_done <= 1'b0;
-    end else if ((state_d == DONE) && (state_q != DONE)) begin
-      irq_done <= 1'b1;
-    end else if (irq_clear || do_start || do_rerun || do_abort) begin
-      irq_done <= 1'b0;
+      done_pending <= 1'b0;
+      done_enable  <= 1'b1;
+      irq_done     <= 1'b0;
+    end else begin
+      done_pending <= done_pending_d;
+      done_enable  <= done_enable_d;
+      irq_done     <= done_pending_d && done_enable_d;
     end
   end
 
