Release 2.2 testbench: STATUS[7] capture gap from the capture driver's record in every
STATUS compare, ID 0x504913NN, and the gap runs. Applied with patch -p1 after the 2.0
patches and the 2.2 RTL patch, to a copy of the sources.

diff -ru a/tb/pimd_grade_tb.sv b/tb/pimd_grade_tb.sv
--- a/tb/pimd_grade_tb.sv	2026-12-21 23:47:40.395200222 +0000
+++ b/tb/pimd_grade_tb.sv	2026-12-21 23:48:56.304921097 +0000
@@ -253,7 +253,7 @@
   task automatic check_id();
     logic [31:0] id;
     read_register(ADDRESS_ID, id);
-    if (id[31:16] != ID_UPPER[31:16] || id[7:0] < 2 || id[7:0] > 5)
+    if (id[31:8] != ID_UPPER[31:8] || id[7:0] < 2 || id[7:0] > 5)
       fail($sformatf("ID reads 0x%08x", id));
   endtask
 
diff -ru a/tb/pimd_tb.sv b/tb/pimd_tb.sv
--- a/tb/pimd_tb.sv	2026-12-21 23:47:40.395454238 +0000
+++ b/tb/pimd_tb.sv	2026-12-22 00:22:13.693046919 +0000
@@ -133,6 +133,21 @@
   bit capture_request = 1'b0;
   int capture_count = SAMPLES;
 
+  // Capture gap record, the STATUS[7] that the bench expects
+  // The driver sets it for a cycle without cap_valid between sample 0 and the last sample while
+  // the core captures. A gap during an ABORT write may land on either side of the abort, so it
+  // leaves the bit unknown until START or a core reset.
+  bit gap_record = 1'b0;
+  bit gap_unknown = 1'b0;
+  bit gap_counting = 1'b0;
+  bit abort_in_flight = 1'b0;
+
+  // Planned gaps of the gap runs: no pseudo-random gap, gap_length[n] cycles without cap_valid
+  // ahead of sample n, and gap_after_last of them right after the last sample
+  bit gap_plan = 1'b0;
+  int gap_length [0:SAMPLES-1];
+  int gap_after_last = 0;
+
   // Bench vectors
   localparam int EXPECTED_WORDS = 512;
   localparam logic [31:0] FILL = 32'hFFFF_FFFF;
@@ -252,13 +267,21 @@
         fail($sformatf("%s read of %s gave PSLVERR", what, register_name(address)));
     endtask
 
+    // Expected STATUS words take bit 7 from the capture record
     static task read_expect(input logic [11:0] address, input logic [31:0] expected, input string what = "",
                             input logic [31:0] mask = 32'hFFFF_FFFF);
       logic [31:0] data;
       logic error;
+      bit gap_before;
+      gap_before = gap_record;
       apb_read(address, data, error);
       if (apb_outcome != APB_COMPLETED)
         return;
+      if (address == ADDRESS_STATUS) begin
+        expected[7] = gap_record;
+        if (!gap_known(gap_before))
+          mask[7] = 1'b0;
+      end
       if (error)
         fail($sformatf("%s read of %s gave PSLVERR", what, register_name(address)));
       else if ((data & mask) !== (expected & mask))
@@ -299,10 +322,56 @@
                        register_name(address), apb_waits));
     endtask
 
-    static task read_status(output logic [31:0] status);
-      read_register(ADDRESS_STATUS, status, "status");
+    // Every STATUS read checks bit 7 against the capture record, unless the caller cannot know it
+    static task read_status(output logic [31:0] status, input bit check_gap = 1'b1);
+      logic error;
+      bit gap_before;
+      gap_before = gap_record;
+      apb_read(ADDRESS_STATUS, status, error);
+      if (apb_outcome != APB_COMPLETED)
+        return;
+      if (error)
+        fail("status read of STATUS gave PSLVERR");
+      else if (check_gap)
+        check_gap_bit(status, gap_before, "STATUS read");
     endtask
 
+    // Capture gap record
+    // A read sees a gap that the driver left before the read began. One that comes during the
+    // read may or may not show, so the record is compared only when it did not change meanwhile.
+    static function bit gap_known(bit gap_before);
+      return !gap_unknown && gap_record == gap_before;
+    endfunction
+
+    static function void check_gap_bit(logic [31:0] status, bit gap_before, string what);
+      if (gap_known(gap_before) && status[7] !== gap_record)
+        fail($sformatf("%s: STATUS 0x%08x has capture gap %b, but the capture driver left %s", what, status,
+                       status[7], gap_record ? "a gap" : "none"));
+    endfunction
+
+    static function logic [31:0] with_gap(logic [31:0] status);
+      return status | (32'(gap_record) << 7);
+    endfunction
+
+    static function void clear_gap();
+      gap_record = 1'b0;
+      gap_unknown = 1'b0;
+    endfunction
+
+    static function void record_gap();
+      if (gap_counting)
+        gap_record = 1'b1;
+      else if (abort_in_flight && !gap_record)
+        gap_unknown = 1'b1;
+    endfunction
+
+    static function void clear_gap_plan();
+      gap_plan = 1'b0;
+      foreach (gap_length[index])
+        gap_length[index] = 0;
+      gap_after_last = 0;
+    endfunction
+
     // Resets
     // Both start high and fall 1 ns into the run, so that flops from a random start state see an
     // edge on their asynchronous reset before the first clock edge.
@@ -341,6 +410,7 @@
     static task begin_capture(int count = SAMPLES);
       capture_stop = 1'b0;
       capture_busy = 1'b1;
+      capture_sent = 0;
       capture_count = count;
       capture_request = 1'b1;
     endtask
@@ -428,7 +498,14 @@
     static task command(input logic [31:0] value, input bit refused, input string what);
       logic error;
       irq_fall_allowed = !refused;
+      if (value[2] && gap_counting) begin
+        gap_counting = 1'b0;
+        abort_in_flight = 1'b1;
+      end
       apb_write(ADDRESS_CTRL, value, error);
+      abort_in_flight = 1'b0;
+      if (apb_outcome == APB_COMPLETED && !error && value[0] && !value[2])
+        clear_gap();
       if (apb_outcome == APB_COMPLETED) begin
         if (refused && !error)
           fail($sformatf("%s: CTRL write 0x%0x was accepted, expected PSLVERR", what, value));
@@ -457,7 +534,7 @@
       logic [31:0] status;
       command(CTRL_START, 1'b0, what);
       read_status(status);
-      if ((status & 32'hFFFF_FFEF) != 32'h0000_0009)
+      if ((status & 32'hFFFF_FFEF) != with_gap(32'h0000_0009))
         fail($sformatf("%s: STATUS 0x%08x after START, expected ARMED and busy with nothing counted", what, status));
     endtask
 
@@ -560,6 +637,11 @@
         expected = expected_words[2 * pair + 1];
         compare = 1'b1;
         apb_read(address, data, error);
+        if (address == ADDRESS_STATUS) begin
+          expected = with_gap(expected);
+          if (gap_unknown)
+            data[7] = expected[7];
+        end
         if (apb_outcome != APB_COMPLETED || error) begin
           if (apb_outcome == APB_COMPLETED)
             fail($sformatf("%s: read of %s gave PSLVERR", what, register_name(address)));
@@ -887,8 +969,8 @@
       apb_read(ADDRESS_STATUS, data, error);
       if (apb_outcome == APB_COMPLETED && error)
         fail("STATUS read right after the two refused pclk cycles gave PSLVERR");
-      else if (apb_outcome == APB_COMPLETED && data !== 32'd0)
-        fail($sformatf("STATUS 0x%08x after the core reset, expected 0", data));
+      else if (apb_outcome == APB_COMPLETED && data !== with_gap(32'd0))
+        fail($sformatf("STATUS 0x%08x after the core reset, expected 0x%08x", data, with_gap(32'd0)));
       irq_fall_allowed = 1'b0;
       read_expect(ADDRESS_MEM_ADDR, memory_address, "after core reset");
       read_expect(ADDRESS_VELOCITY, 32'h0000_2C5A, "after core reset");
@@ -997,6 +1079,8 @@
         else if (!(status[2:0] inside {3'(STATE_COARSE), 3'(STATE_FINE), 3'(STATE_SUBTRACT)}) || !status[3])
           fail($sformatf("STATUS 0x%08x in the first pclk cycle after presetn, expected the running measurement",
                          status));
+        else
+          check_gap_bit(status, gap_record, "first pclk cycle after presetn");
       end
       read_lanes();
 
@@ -1041,7 +1125,12 @@
         repeat (3) @(posedge pclk);
         #4;
         presetn = 1'b1;
-        read_status(status);
+
+        // Whether the START ran shows only in the state, which then tells the capture gap
+        read_status(status, 1'b0);
+        if (status[2:0] == 3'(STATE_ARMED))
+          clear_gap();
+        check_gap_bit(status, gap_record, "START across presetn");
         if (status[2:0] == 3'(STATE_ARMED)) begin
           started++;
           begin_capture();
@@ -1659,7 +1748,7 @@
       // ABORT in DONE clears it, and the capture stays valid
       command(CTRL_ABORT, 1'b0, "ABORT with irq pending");
       irq_rise_allowed = 1'b0;
-      read_expect(ADDRESS_STATUS, 32'h0000_0010, "after ABORT in DONE", 32'h0000_001F);
+      read_expect(ADDRESS_STATUS, 32'h0000_0010, "after ABORT in DONE", 32'h0000_009F);
       read_expect(ADDRESS_IRQ, 32'h0, "after ABORT in DONE");
       command(CTRL_RERUN, 1'b0, "RERUN from IDLE");
       wait_for_irq(MEASUREMENT_CYCLES, "RERUN from IDLE");
@@ -1706,8 +1795,8 @@
       apb_read(ADDRESS_STATUS, data, error);
       if (apb_outcome == APB_COMPLETED && error)
         fail("test mode: STATUS read in the first pclk cycle after the core reset gave PSLVERR");
-      else if (apb_outcome == APB_COMPLETED && data !== 32'd0)
-        fail($sformatf("test mode: STATUS 0x%08x after the core reset, expected 0", data));
+      else if (apb_outcome == APB_COMPLETED && data !== with_gap(32'd0))
+        fail($sformatf("test mode: STATUS 0x%08x after the core reset, expected 0x%08x", data, with_gap(32'd0)));
       read_expect(ADDRESS_IRQ, 32'h0, "test mode, after the core reset");
       start_measurement("test mode");
       command(CTRL_ABORT, 1'b0, "test mode");
@@ -2074,6 +2163,263 @@
       expect_state(STATE_IDLE, "core reset during a measurement");
     endtask
 
+    // Gap runs
+    // Each measures full-scale samples with no coarse hit, which reach DONE after one coarse
+    // pass, and the driver leaves only the gaps that the run plans.
+    static task prepare_gap_run();
+      full_scale_samples();
+      build_coarse_reference(32'hFFFF_FFFF);
+      settings_words = '{32'hFFFF_FFFF, 32'd0, 32'd1, 32'd0};
+      program_settings();
+    endtask
+
+    static function void plan_gaps();
+      clear_gap_plan();
+      gap_plan = 1'b1;
+    endfunction
+
+    static function logic [31:0] gap_bit(bit gap);
+      return 32'(gap) << 7;
+    endfunction
+
+    // STATUS in DONE of the no-hit measurement
+    static function logic [31:0] done_status(bit gap);
+      return 32'h0000_0016 | (32'(reference_overflow) << 5) | gap_bit(gap);
+    endfunction
+
+    // STATUS against a word whose bit 7 the run gives, and which the capture record must agree with
+    static task expect_status(input logic [31:0] expected, input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
+      logic [31:0] status;
+      logic error;
+      if (gap_unknown || gap_record !== expected[7])
+        fail($sformatf("%s: the capture driver's record is %b, the run expects capture gap %b", what, gap_record,
+                       expected[7]));
+      apb_read(ADDRESS_STATUS, status, error);
+      if (apb_outcome != APB_COMPLETED)
+        return;
+      if (error)
+        fail($sformatf("%s: STATUS read gave PSLVERR", what));
+      else if ((status & mask) !== (expected & mask))
+        fail($sformatf("%s: STATUS 0x%08x, expected 0x%08x (mask 0x%08x)", what, status, expected, mask));
+    endtask
+
+    static task start_planned(input string what);
+      start_measurement(what);
+      begin_capture();
+    endtask
+
+    // A read that begins after the last sample has been presented sees every gap of the capture
+    static task after_last_sample(input bit gap, input string what);
+      wait (capture_sent == SAMPLES);
+      @(posedge clk_core);
+      expect_status(gap_bit(gap), {what, ": right after the last sample"}, 32'h0000_0080);
+    endtask
+
+    static task wait_capture(input int count);
+      wait (capture_sent >= count);
+    endtask
+
+    static task finish_planned(input bit gap, input string what);
+      wait_for_irq(MEASUREMENT_CYCLES, what);
+      wait (!capture_busy);
+      expect_status(done_status(gap), {what, ": DONE"});
+      clear_irq(what);
+    endtask
+
+    // Core reset of ten pclk cycles, after which the core answers again
+    static task pulse_core_reset();
+      irq_fall_allowed = 1'b1;
+      @(posedge pclk);
+      #5;
+      rst_core_n = 1'b0;
+      repeat (10) @(posedge pclk);
+      #3;
+      rst_core_n = 1'b1;
+      repeat (4) @(posedge pclk);
+      irq_fall_allowed = 1'b0;
+      irq_rise_allowed = 1'b0;
+    endtask
+
+    // Cycles without cap_valid before sample 0 and right after the last sample don't count
+    static task test_gap_none();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[0] = 200;
+      gap_after_last = 3;
+      start_planned("no gap");
+      wait_cycles(30);
+      expect_status(32'h0000_0009, "no gap: ARMED among cycles without cap_valid");
+      wait_capture(2048);
+      expect_status(32'h0000_000A, "no gap: CAPTURE");
+      after_last_sample(1'b0, "no gap");
+      wait (!capture_busy);
+      expect_status(gap_bit(1'b0), "no gap: after the cycles without cap_valid that follow the last sample",
+                    32'h0000_0080);
+      finish_planned(1'b0, "no gap");
+    endtask
+
+    // One cycle without cap_valid between samples 0 and 1
+    static task test_gap_first();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[1] = 1;
+      start_planned("gap after sample 0");
+      wait_capture(64);
+      expect_status(32'h0000_008A, "gap after sample 0: CAPTURE");
+      after_last_sample(1'b1, "gap after sample 0");
+      finish_planned(1'b1, "gap after sample 0");
+    endtask
+
+    // One cycle without cap_valid between samples 2047 and 2048
+    static task test_gap_middle();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[2048] = 1;
+      start_planned("gap in the middle");
+      wait_capture(1500);
+      expect_status(32'h0000_000A, "gap in the middle: CAPTURE before the gap");
+      wait_capture(2200);
+      expect_status(32'h0000_008A, "gap in the middle: CAPTURE after the gap");
+      after_last_sample(1'b1, "gap in the middle");
+      finish_planned(1'b1, "gap in the middle");
+    endtask
+
+    // One cycle without cap_valid between samples 4094 and 4095, seen by the read that begins
+    // right after sample 4095
+    static task test_gap_last();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[4095] = 1;
+      start_planned("gap before the last sample");
+      wait_capture(4000);
+      expect_status(32'h0000_000A, "gap before the last sample: CAPTURE before the gap");
+      after_last_sample(1'b1, "gap before the last sample");
+      finish_planned(1'b1, "gap before the last sample");
+    endtask
+
+    // RERUN keeps the bit through RESTORE and the coarse pass to DONE, after a capture with a gap
+    // and after one without
+    static task test_gap_rerun();
+      logic [31:0] status;
+      bit gap;
+      prepare_gap_run();
+      for (int round = 0; round < 2; round++) begin
+        gap = round == 0;
+        plan_gaps();
+        gap_length[2048] = 32'(gap);
+        start_planned($sformatf("capture gap %0d", gap));
+        after_last_sample(gap, $sformatf("capture gap %0d", gap));
+        finish_planned(gap, $sformatf("capture gap %0d", gap));
+
+        command(CTRL_RERUN, 1'b0, $sformatf("RERUN after capture gap %0d", gap));
+        expect_status(32'h0000_0018 | gap_bit(gap), $sformatf("RERUN after capture gap %0d", gap), 32'h0000_0098);
+        wait_for_state(STATE_DONE, MEASUREMENT_CYCLES, $sformatf("RERUN after capture gap %0d", gap), status);
+        wait_for_irq(1000, $sformatf("RERUN after capture gap %0d", gap));
+        expect_status(done_status(gap), $sformatf("RERUN after capture gap %0d: DONE", gap));
+        clear_irq($sformatf("RERUN after capture gap %0d", gap));
+      end
+    endtask
+
+    // START clears the bit, which stays 0 in ARMED and until a gap of the new capture, from
+    // DONE and from IDLE
+    static task test_gap_start();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[1] = 11;
+      start_planned("first capture");
+      after_last_sample(1'b1, "first capture");
+      finish_planned(1'b1, "first capture");
+
+      plan_gaps();
+      gap_length[0] = 300;
+      gap_length[3000] = 2;
+      start_planned("START in DONE");
+      wait_cycles(30);
+      expect_status(32'h0000_0009, "START in DONE: ARMED among cycles without cap_valid");
+      wait_capture(2000);
+      expect_status(32'h0000_000A, "START in DONE: CAPTURE before the gap");
+      wait_capture(3100);
+      expect_status(32'h0000_008A, "START in DONE: CAPTURE after the gap");
+      finish_planned(1'b1, "START in DONE");
+
+      command(CTRL_ABORT, 1'b0, "ABORT in DONE");
+      irq_rise_allowed = 1'b0;
+      expect_status(32'h0000_0090, "ABORT in DONE", 32'h0000_009F);
+      plan_gaps();
+      start_planned("START in IDLE");
+      after_last_sample(1'b0, "START in IDLE");
+      finish_planned(1'b0, "START in IDLE");
+    endtask
+
+    // ABORT during CAPTURE keeps a gap taken before it, and gaps after it don't count
+    static task test_gap_abort();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[100] = 1;
+      start_planned("abort after a gap");
+      wait_capture(1500);
+      expect_status(32'h0000_008A, "abort after a gap: CAPTURE");
+      command(CTRL_ABORT, 1'b0, "ABORT in CAPTURE after a gap");
+      irq_rise_allowed = 1'b0;
+      expect_status(32'h0000_0080, "ABORT in CAPTURE after a gap");
+      end_capture();
+      command(CTRL_RERUN, 1'b1, "RERUN after an aborted capture");
+      command(CTRL_ABORT, 1'b0, "ABORT in IDLE");
+      irq_rise_allowed = 1'b0;
+      expect_status(32'h0000_0080, "ABORT in IDLE after an aborted capture");
+      command(CTRL_START | CTRL_ABORT, 1'b0, "START with ABORT in IDLE");
+      irq_rise_allowed = 1'b0;
+      expect_status(32'h0000_0080, "START with ABORT in IDLE");
+
+      plan_gaps();
+      gap_length[2500] = 5;
+      gap_length[3000] = 1;
+      start_planned("abort before a gap");
+      wait_capture(1500);
+      expect_status(32'h0000_000A, "abort before a gap: CAPTURE");
+      command(CTRL_ABORT, 1'b0, "ABORT in CAPTURE before a gap");
+      irq_rise_allowed = 1'b0;
+      expect_status(32'h0000_0000, "ABORT in CAPTURE before a gap");
+      wait_capture(3100);
+      expect_status(32'h0000_0000, "abort before a gap: after the driver's gaps");
+      end_capture();
+    endtask
+
+    // presetn alone keeps the bit, and a core reset clears it, also when it falls during the
+    // capture with more gaps to come
+    static task test_gap_resets();
+      prepare_gap_run();
+      plan_gaps();
+      gap_length[1] = 1;
+      start_planned("presetn after a gap");
+      after_last_sample(1'b1, "presetn after a gap");
+      wait (!capture_busy);
+      @(posedge pclk);
+      #5;
+      presetn = 1'b0;
+      repeat (4) @(posedge pclk);
+      #4;
+      presetn = 1'b1;
+      repeat (2) @(posedge pclk);
+      expect_status(32'h0000_0098, "presetn after a gap", 32'h0000_0098);
+
+      pulse_core_reset();
+      expect_status(32'h0000_0000, "core reset after a gap");
+
+      program_settings();
+      plan_gaps();
+      gap_length[50] = 1;
+      gap_length[2500] = 3;
+      start_planned("core reset in CAPTURE");
+      wait_capture(1500);
+      expect_status(32'h0000_008A, "core reset in CAPTURE: before the reset");
+      pulse_core_reset();
+      expect_status(32'h0000_0000, "core reset in CAPTURE");
+      wait (!capture_busy);
+      expect_status(32'h0000_0000, "core reset in CAPTURE: after the driver's gaps");
+      command(CTRL_RERUN, 1'b1, "RERUN after a core reset in CAPTURE");
+    endtask
+
     // Watchdog in clk_core cycles, about twice the length of each run with two lanes
     static function int watchdog_cycles(string name);
       case (name)
@@ -2088,6 +2434,14 @@
         "rerun":        return 450000;
         "test_mode":    return 1000;
         "irq_enable":   return 950000;
+        "gap_none":     return 120000;
+        "gap_first":    return 120000;
+        "gap_middle":   return 120000;
+        "gap_last":     return 120000;
+        "gap_rerun":    return 450000;
+        "gap_start":    return 360000;
+        "gap_abort":    return 40000;
+        "gap_resets":   return 40000;
         default:        return 420000;
       endcase
     endfunction
@@ -2194,8 +2548,11 @@
     last_core_rise = $realtime;
   end
 
-  always @(negedge rst_core_n)
+  always @(negedge rst_core_n) begin
     done_enable = 1'b1;
+    gap_counting = 1'b0;
+    Bench::clear_gap();
+  end
 
   always @(posedge irq_done) begin
     irq_rise_edge = core_edges;
@@ -2239,14 +2596,17 @@
   // Valid cycles come with pseudo-random gaps, some of them long, and the data lines carry junk in
   // the gaps. cap_trigger is raised on sample 0 and on a few later samples and gap cycles, where
   // it must be ignored. Junk valid cycles before sample 0 and after sample 4095 must be ignored too.
+  // The gap runs replace the pseudo-random gaps by their own plan.
   always begin : capture_driver
     logic [15:0] lfsr;
     logic [63:0] junk;
     int index;
     int long_gap;
+    int planned;
 
     wait (capture_request);
     capture_sent = 0;
+    gap_counting = 1'b1;
     lfsr = 16'hB5AD;
     long_gap = 0;
 
@@ -2259,29 +2619,37 @@
     end
 
     index = 0;
+    planned = gap_plan ? gap_length[0] : 0;
     while (index < capture_count && !capture_stop) begin
       @(negedge clk_core);
       lfsr = Bench::lfsr_next(lfsr);
-      if (long_gap == 0 && index > 0 && lfsr[15:10] == 6'd0)
+      if (!gap_plan && long_gap == 0 && index > 0 && lfsr[15:10] == 6'd0)
         long_gap = 11;
-      if (long_gap > 0 || (index > 0 && lfsr[2:0] == 3'd0)) begin
+      if (gap_plan ? planned > 0 : (long_gap > 0 || (index > 0 && lfsr[2:0] == 3'd0))) begin
         junk = {~lfsr, lfsr, lfsr + 16'd3, lfsr ^ 16'hC3C3};
         Bench::drive_capture(junk, 1'b0, lfsr[3] & lfsr[5]);
+        if (index > 0)
+          Bench::record_gap();
         if (long_gap > 0)
           long_gap--;
+        if (planned > 0)
+          planned--;
       end else begin
         Bench::drive_capture(samples[index], 1'b1, index == 0 || index == 1 || index == 2048 || index == 4095);
         index++;
         capture_sent = index;
+        if (gap_plan && index < SAMPLES)
+          planned = gap_length[index];
       end
     end
+    gap_counting = 1'b0;
 
     // Junk after the last sample
     for (int cycle = 0; cycle < 12; cycle++) begin
       @(negedge clk_core);
       lfsr = Bench::lfsr_next(lfsr);
       junk = {lfsr ^ 16'h1234, lfsr, ~lfsr, lfsr};
-      Bench::drive_capture(junk, 1'b1, cycle == 0 || cycle == 5);
+      Bench::drive_capture(junk, !gap_plan || cycle >= gap_after_last, cycle == 0 || cycle == 5);
     end
     @(negedge clk_core);
     Bench::drive_capture(64'd0, 1'b0, 1'b0);
@@ -2319,6 +2687,14 @@
       "registers":    Bench::test_registers();
       "test_mode":    Bench::test_test_mode();
       "irq_enable":   Bench::test_irq_enable();
+      "gap_none":     Bench::test_gap_none();
+      "gap_first":    Bench::test_gap_first();
+      "gap_middle":   Bench::test_gap_middle();
+      "gap_last":     Bench::test_gap_last();
+      "gap_rerun":    Bench::test_gap_rerun();
+      "gap_start":    Bench::test_gap_start();
+      "gap_abort":    Bench::test_gap_abort();
+      "gap_resets":   Bench::test_gap_resets();
       default:        Bench::fail($sformatf("unknown run '%s'", test_name));
     endcase
     repeat (4) @(posedge pclk);
diff -ru a/tb/pimd_tb_pkg.sv b/tb/pimd_tb_pkg.sv
--- a/tb/pimd_tb_pkg.sv	2026-12-21 23:47:40.395317051 +0000
+++ b/tb/pimd_tb_pkg.sv	2026-12-21 23:47:43.176815871 +0000
@@ -23,7 +23,7 @@
   localparam logic [31:0] CTRL_RERUN = 32'h2;
   localparam logic [31:0] CTRL_ABORT = 32'h4;
 
-  localparam logic [31:0] ID_UPPER = 32'h5049_0200;
+  localparam logic [31:0] ID_UPPER = 32'h5049_1300;
 
   // Sequencer states
   localparam int STATE_IDLE     = 0;
