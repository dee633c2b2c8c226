Reset guard: the reset-state flags fall at a clock edge of the receiving domain, each
guard waits one cycle more for them, and the last pclk guard cycle takes the core reset
state unregistered into PSLVERR alone. The reset guard benches take the same wiring.
Applied with patch -p1 to a copy of the 1.1 or 2.2 sources.
diff -ru a/rtl/pimd.sv b/rtl/pimd.sv
--- a/rtl/pimd.sv
+++ b/rtl/pimd.sv
@@ -35,6 +35,7 @@
   logic        pclk_rst_n;
   logic        pclk_domain_ready;
   logic        core_domain_ready;
+  logic        core_domain_ready_async;
 
   logic        core_request;
   logic        core_write;
@@ -66,26 +67,39 @@
   );
 
   // Reset-state synchronizers
-  pimd_reset_sync u_pclk_state_sync (
+  pimd_reset_sync #(
+    .SYNC_ASSERT (1'b1)
+  ) u_pclk_state_sync (
     .clk       (clk_core),
     .rst_n_in  (presetn),
     .test_mode (test_mode),
     .rst_n_out (pclk_domain_ready)
   );
 
-  pimd_reset_sync u_core_state_sync (
+  pimd_reset_sync #(
+    .SYNC_ASSERT (1'b1)
+  ) u_core_state_sync (
     .clk       (pclk),
     .rst_n_in  (rst_core_n),
     .test_mode (test_mode),
     .rst_n_out (core_domain_ready)
   );
 
+  // The last cycle of the pclk guard also takes the core reset state unregistered, in one flop.
+  pimd_reset_sync u_core_state_async (
+    .clk       (pclk),
+    .rst_n_in  (rst_core_n),
+    .test_mode (test_mode),
+    .rst_n_out (core_domain_ready_async)
+  );
+
   pimd_apb_regs #(
     .LANES (LANES)
   ) u_apb_regs (
     .pclk                      (pclk),
     .pclk_rst_n                (pclk_rst_n),
     .core_domain_ready         (core_domain_ready),
+    .core_domain_ready_async   (core_domain_ready_async),
     .apb_psel                  (apb_psel),
     .apb_penable               (apb_penable),
     .apb_pwrite                (apb_pwrite),
diff -ru a/rtl/pimd_apb_regs.sv b/rtl/pimd_apb_regs.sv
--- a/rtl/pimd_apb_regs.sv
+++ b/rtl/pimd_apb_regs.sv
@@ -1,7 +1,8 @@
 // APB3 slave with the pclk register file and the crossing of core accesses into clk_core.
 // Local registers answer with no wait state. A core access is held in pclk registers and
 // crosses as a four-phase handshake (request level out, acknowledge level back), and each side
-// checks the other's reset-state synchronizer for two cycles after it samples the crossed data.
+// checks the other's reset-state synchronizer for two cycles (pclk) or three (clk_core) after it
+// samples the crossed data.
 // Both handshake synchronizers reset to 1, so each side waits for the other's level to fall
 // after its own reset and never acts on a request or answer from before it.
 module pimd_apb_regs #(
@@ -10,6 +11,7 @@
   input  logic        pclk,
   input  logic        pclk_rst_n,
   input  logic        core_domain_ready,
+  input  logic        core_domain_ready_async,
 
   input  logic        apb_psel,
   input  logic        apb_penable,
@@ -89,6 +91,7 @@
   logic [18:0] hold_memory_address_q;
   logic        answer_error_q;
   logic        apb_guard_count_q;
+  logic        index_step_q;
   logic        acknowledge_sync;
 
   // clk_core side state
@@ -97,6 +100,7 @@
   logic        acknowledge_q;
   logic        core_request_q;
   logic        core_guard_count_q;
+  logic        core_guard_last_q;
   logic        pclk_ready_q;
   logic        core_write_q;
   logic [11:0] core_address_q;
@@ -199,13 +203,7 @@
   assign settings_velocity = velocity_q;
 
   // Transfer control
-  logic guard_passed;
-
-  assign guard_passed = apb_state_q == APB_GUARD && apb_guard_count_q && core_domain_ready;
-  assign memory_index_increment = guard_passed
-                               && !answer_error_q
-                               && !hold_write_q
-                               && hold_address_q == ADDRESS_MEM_DATA;
+  assign memory_index_increment = index_step_q && !pslverr_q;
 
   always_ff @(posedge pclk or negedge pclk_rst_n) begin
     if (!pclk_rst_n) begin
@@ -220,7 +218,9 @@
       hold_memory_address_q <= 19'd0;
       answer_error_q <= 1'b0;
       apb_guard_count_q <= 1'b0;
+      index_step_q <= 1'b0;
     end else begin
+      index_step_q <= 1'b0;
       if (transfer_end) begin
         pready_q <= 1'b0;
         pslverr_q <= 1'b0;
@@ -272,11 +272,15 @@
             prdata_q <= 32'd0;
             apb_state_q <= APB_IDLE;
           end else if (apb_guard_count_q) begin
+            // pslverr_q is the only flop that takes the unregistered flag, so that a core reset
+            // up to this edge still ends the transfer with PSLVERR. MEM_ADDR steps in the next
+            // cycle from pslverr_q.
             pready_q <= 1'b1;
-            pslverr_q <= answer_error_q;
+            pslverr_q <= answer_error_q || !core_domain_ready_async;
             if (answer_error_q) begin
               prdata_q <= 32'd0;
             end
+            index_step_q <= !answer_error_q && !hold_write_q && hold_address_q == ADDRESS_MEM_DATA;
             apb_state_q <= APB_IDLE;
           end
         end
@@ -324,6 +328,7 @@
       acknowledge_q <= 1'b1;
       core_request_q <= 1'b0;
       core_guard_count_q <= 1'b0;
+      core_guard_last_q <= 1'b0;
       pclk_ready_q <= 1'b0;
       core_write_q <= 1'b0;
       core_address_q <= 12'd0;
@@ -350,6 +355,7 @@
             core_memory_address_q <= hold_memory_address_q;
             pclk_ready_q <= pclk_domain_ready;
             core_guard_count_q <= 1'b0;
+            core_guard_last_q <= 1'b0;
             core_state_q <= CORE_GUARD;
           end
         end
@@ -357,7 +363,8 @@
         CORE_GUARD: begin
           pclk_ready_q <= pclk_ready_held;
           core_guard_count_q <= 1'b1;
-          if (core_guard_count_q) begin
+          core_guard_last_q <= core_guard_count_q;
+          if (core_guard_last_q) begin
             core_request_q <= pclk_ready_held;
             core_state_q <= pclk_ready_held ? CORE_BUSY : CORE_IDLE;
           end
diff -ru a/rtl/pimd_core.sv b/rtl/pimd_core.sv
--- a/rtl/pimd_core.sv
+++ b/rtl/pimd_core.sv
@@ -1,7 +1,7 @@
 // The clk_core half of the block: the six memories with their request muxes, the engine units,
 // the residual restore, the source results and the decode of core-side register accesses.
 // Each memory has one owner per sequencer state, so the muxes select by state alone and two
-// units never meet at a port. Every core request is answered four cycles later with one
+// units never meet at a port. Every core request is answered five cycles later with one
 // response pulse, whatever its kind.
 module pimd_core #(
   parameter int LANES = 2
@@ -168,7 +168,7 @@
   assign candidate_load = core_request && !core_write && select_candidate && !core_address[2];
 
   // Response pipeline
-  logic [2:0]  request_stage_q;
+  logic [3:0]  request_stage_q;
   logic        request_error_q;
   logic        memory_read_q;
   logic [8:0]  memory_address_q;
@@ -180,12 +180,12 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      request_stage_q <= 3'd0;
+      request_stage_q <= 4'd0;
       request_error_q <= 1'b0;
       memory_read_q   <= 1'b0;
       snapshot_load_q <= 1'b0;
     end else begin
-      request_stage_q <= {request_stage_q[1:0], core_request};
+      request_stage_q <= {request_stage_q[2:0], core_request};
       memory_read_q   <= core_request && memory_read;
       snapshot_load_q <= candidate_load;
       if (core_request) begin
@@ -368,15 +368,17 @@
       core_error     <= 1'b0;
       core_read_data <= 32'd0;
     end else begin
-      core_response <= request_stage_q[2];
+      core_response <= request_stage_q[3];
       if (request_stage_q[2]) begin
-        core_error     <= answer_command_q ? command_error : request_error_q;
         core_read_data <= answer_memory_q ? memory_data : register_word_q;
       end
+      if (request_stage_q[3]) begin
+        core_error <= answer_command_q ? command_error : request_error_q;
+      end
     end
   end
 
-  command_answer_in_time: assert property (@(posedge clk) disable iff (!rst_n) command_done |-> request_stage_q[2]);
+  command_answer_in_time: assert property (@(posedge clk) disable iff (!rst_n) command_done |-> request_stage_q[3]);
 
   // Sequencer
   pimd_sequencer u_sequencer (
diff -ru a/rtl/pimd_reset_sync.sv b/rtl/pimd_reset_sync.sv
--- a/rtl/pimd_reset_sync.sv
+++ b/rtl/pimd_reset_sync.sv
@@ -1,5 +1,10 @@
 // Reset synchronizer, asynchronous assert and two-flop release
-module pimd_reset_sync (
+// With SYNC_ASSERT set, only the first flop clears at once and the output falls at the next
+// clock edge. The reset-state flags take this form, because several flops of the receiving
+// domain decide on a flag in one cycle, and a flag that fell between edges could split them.
+module pimd_reset_sync #(
+  parameter bit SYNC_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -12,11 +17,23 @@
   always_ff @(posedge clk or negedge rst_n_in) begin
     if (!rst_n_in) begin
       stage1_q <= 1'b0;
-      stage2_q <= 1'b0;
     end else begin
       stage1_q <= 1'b1;
+    end
+  end
+
+  if (SYNC_ASSERT) begin : g_sync_assert
+    always_ff @(posedge clk) begin
       stage2_q <= stage1_q;
     end
+  end else begin : g_async_assert
+    always_ff @(posedge clk or negedge rst_n_in) begin
+      if (!rst_n_in) begin
+        stage2_q <= 1'b0;
+      end else begin
+        stage2_q <= stage1_q;
+      end
+    end
   end
 
   // Test mode bypass
diff -ru a/rtl/pimd_sequencer.sv b/rtl/pimd_sequencer.sv
--- a/rtl/pimd_sequencer.sv
+++ b/rtl/pimd_sequencer.sv
@@ -1,5 +1,5 @@
 // Measurement state machine of the engine. A CTRL write arrives as a command, and we copy the
-// settings with it, but act only after pclk_domain_ready has stayed high for two more cycles, so a
+// settings with it, but act only after pclk_domain_ready has stayed high for three more cycles, so a
 // pclk reset during the copy drops the command. The search then runs capture (or restore), the
 // coarse pass and fine rounds with subtraction until a round finds nothing above the fine
 // threshold, a source is below the energy floor, eight sources are reported or no entry is live.
@@ -74,10 +74,11 @@
   logic [2:0]  state_d;
 
   // Command guard
-  // The command waits two cycles after its sample, and pclk_domain_ready must be high in all
-  // three, so a reset of the pclk domain anywhere in the window drops it.
+  // The command waits three cycles after its sample, and pclk_domain_ready must be high in all
+  // four, so a reset of the pclk domain anywhere in the window drops it.
   logic       pending_q;
   logic       guard_count_q;
+  logic       guard_last_q;
   logic       guard_ok_q;
   logic       start_q;
   logic       rerun_q;
@@ -100,6 +101,7 @@
     if (!rst_n) begin
       pending_q     <= 1'b0;
       guard_count_q <= 1'b0;
+      guard_last_q  <= 1'b0;
       guard_ok_q    <= 1'b0;
       start_q       <= 1'b0;
       rerun_q       <= 1'b0;
@@ -107,20 +109,22 @@
     end else if (command_valid) begin
       pending_q     <= 1'b1;
       guard_count_q <= 1'b0;
+      guard_last_q  <= 1'b0;
       guard_ok_q    <= pclk_domain_ready;
       start_q       <= command_start;
       rerun_q       <= command_rerun;
       abort_q       <= command_abort;
     end else if (pending_q) begin
       guard_count_q <= 1'b1;
+      guard_last_q  <= guard_count_q;
       guard_ok_q    <= guard_ok_q && pclk_domain_ready;
-      if (guard_count_q) begin
+      if (guard_last_q) begin
         pending_q <= 1'b0;
       end
     end
   end
 
-  assign finishing = pending_q && guard_count_q;
+  assign finishing = pending_q && guard_last_q;
   assign execute   = finishing && guard_ok_q && pclk_domain_ready;
   assign do_abort  = execute && abort_q;
   assign do_start  = execute && !abort_q && start_q && !rerun_q && stopped;
diff -ru a/tests/unit/reset_guard_tb.sv b/tests/unit/reset_guard_tb.sv
--- a/tests/unit/reset_guard_tb.sv
+++ b/tests/unit/reset_guard_tb.sv
@@ -118,6 +118,7 @@
     logic        core_rst_n;
     logic        pclk_domain_ready;
     logic        core_domain_ready;
+    logic        core_domain_ready_async;
     logic [31:0] apb_prdata;
     logic        apb_pready;
     logic        apb_pslverr;
@@ -136,8 +137,11 @@
 
     pimd_reset_sync u_core_reset_sync (.clk(clk_core), .rst_n_in(rst_core_n[c]), .test_mode(1'b0), .rst_n_out(core_rst_n));
     pimd_reset_sync u_pclk_reset_sync (.clk(pclk), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_rst_n));
-    pimd_reset_sync u_pclk_state_sync (.clk(clk_core), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_domain_ready));
-    pimd_reset_sync u_core_state_sync (.clk(pclk), .rst_n_in(rst_core_n[c]), .test_mode(1'b0), .rst_n_out(core_domain_ready));
+    pimd_reset_sync #(.SYNC_ASSERT(1'b1)) u_pclk_state_sync (.clk(clk_core), .rst_n_in(presetn[c]), .test_mode(1'b0),
+                                                          .rst_n_out(pclk_domain_ready));
+    pimd_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_state_sync (.clk(pclk), .rst_n_in(rst_core_n[c]), .test_mode(1'b0),
+                                                          .rst_n_out(core_domain_ready));
+    pimd_reset_sync u_core_state_async (.clk(pclk), .rst_n_in(rst_core_n[c]), .test_mode(1'b0), .rst_n_out(core_domain_ready_async));
 
     pimd_apb_regs #(
       .LANES (LANES)
@@ -145,6 +149,7 @@
       .pclk                      (pclk),
       .pclk_rst_n                (pclk_rst_n),
       .core_domain_ready         (core_domain_ready),
+      .core_domain_ready_async   (core_domain_ready_async),
       .apb_psel                  (apb_psel),
       .apb_penable               (apb_penable),
       .apb_pwrite                (apb_pwrite),
diff -ru a/tests/unit/sequencer_guard_tb.sv b/tests/unit/sequencer_guard_tb.sv
--- a/tests/unit/sequencer_guard_tb.sv
+++ b/tests/unit/sequencer_guard_tb.sv
@@ -148,7 +148,8 @@
     logic [15:0] coarse_cycles;
     logic        irq_done;
 
-    pimd_reset_sync u_pclk_state_sync (.clk(clk), .rst_n_in(presetn[c]), .test_mode(1'b0), .rst_n_out(pclk_domain_ready));
+    pimd_reset_sync #(.SYNC_ASSERT(1'b1)) u_pclk_state_sync (.clk(clk), .rst_n_in(presetn[c]), .test_mode(1'b0),
+                                                          .rst_n_out(pclk_domain_ready));
 
     // The register file returns to its reset values at once when presetn falls.
     assign settings_coarse_threshold = presetn[c] ? COARSE_THRESHOLD : 32'd0;
