Release 1.1 testbench: the irq_enable run for IRQ_ENABLE at 0x018, ID version 0x02, 0x018 off
the unmapped list, and an irq_done monitor that follows DONE_ENABLE and the clk_core edges.

diff -ru a/tb/pimd_tb.sv b/tb/pimd_tb.sv
--- a/tb/pimd_tb.sv	2026-12-21 01:12:48.738973392 +0000
+++ b/tb/pimd_tb.sv	2026-12-21 01:11:51.973062337 +0000
@@ -111,6 +111,18 @@
   // Interrupt monitor
   bit irq_rise_allowed = 1'b0;
   bit irq_fall_allowed = 1'b0;
+  bit done_enable = 1'b1;
+  bit done_enable_changing = 1'b0;
+  int core_edges = 0;
+  real last_core_rise = 0.0;
+  int irq_rise_edge = -1;
+  int irq_fall_edge = -1;
+
+  // Placing an IRQ_ENABLE write on the edge that enters DONE
+  int landing_base = 0;
+  int landing_edges = -1;
+  int rerun_landing_edges = 0;
+  int done_edges = 0;
 
   // Capture driver
   logic [63:0] samples [0:SAMPLES-1];
@@ -199,6 +211,7 @@
         ADDRESS_IRQ:              return "IRQ";
         ADDRESS_COARSE_CYCLES:    return "COARSE_CYCLES";
         ADDRESS_MEM_DATA:         return "MEM_DATA";
+        ADDRESS_IRQ_ENABLE:       return "IRQ_ENABLE";
         ADDRESS_COARSE_THRESHOLD: return "COARSE_THRESHOLD";
         ADDRESS_FINE_THRESHOLD:   return "FINE_THRESHOLD";
         ADDRESS_ENERGY_FLOOR:     return "ENERGY_FLOOR";
@@ -306,6 +319,7 @@
       rst_core_n = 1'b1;
       repeat (6) @(posedge pclk);
       irq_fall_allowed = 1'b0;
+      done_enable = 1'b1;
       monitors_on = 1'b1;
       if (irq_done !== 1'b0)
         fail("irq_done is not low after reset");
@@ -495,6 +509,38 @@
       read_expect(ADDRESS_IRQ, 32'h0, what);
     endtask
 
+    // IRQ_ENABLE write with the interrupt monitor told what may happen. pending is the done-pending
+    // bit as the bench knows it, or -1 while a running measurement may set it.
+    static task write_done_enable(input logic [31:0] value, input int pending, input string what,
+                                  input bit immediate = 1'b0);
+      logic error;
+      bit rise_allowed;
+      bit fall_allowed;
+      rise_allowed = irq_rise_allowed;
+      fall_allowed = irq_fall_allowed;
+      done_enable_changing = 1'b1;
+      if (value[0] && pending != 0)
+        irq_rise_allowed = 1'b1;
+      if (!value[0])
+        irq_fall_allowed = 1'b1;
+      apb_write(ADDRESS_IRQ_ENABLE, value, error, immediate);
+      if (apb_outcome == APB_COMPLETED && error)
+        fail($sformatf("%s: IRQ_ENABLE write of 0x%08x gave PSLVERR", what, value));
+      done_enable = value[0];
+      done_enable_changing = 1'b0;
+      irq_rise_allowed = rise_allowed;
+      irq_fall_allowed = fall_allowed;
+      if (pending >= 0 && irq_done !== (value[0] && pending == 1))
+        fail($sformatf("%s: irq_done %b after IRQ_ENABLE write 0x%08x with IRQ %0d", what, irq_done, value, pending));
+    endtask
+
+    static task check_interrupt(input bit pending, input bit enable, input string what);
+      read_expect(ADDRESS_IRQ, 32'(pending), what);
+      read_expect(ADDRESS_IRQ_ENABLE, 32'(enable), what);
+      if (irq_done !== (pending & enable))
+        fail($sformatf("%s: irq_done %b with IRQ %0d and DONE_ENABLE %0d", what, irq_done, pending, enable));
+    endtask
+
     // Reads every pair of the expected file. Unless exact, an entry whose expected power is 0 is
     // compared on its power field only, because an empty entry keeps the lag and amplitude of the
     // measurement before and the bench cannot know them after an abort.
@@ -809,6 +855,8 @@
       write_refused(ADDRESS_IRQ, 32'h1, "in core reset", 1'b1);
       read_refused(ADDRESS_STATUS, "in core reset", 1'b1);
       read_refused(ADDRESS_IRQ, "in core reset", 1'b1);
+      write_refused(ADDRESS_IRQ_ENABLE, 32'h0, "in core reset", 1'b1);
+      read_refused(ADDRESS_IRQ_ENABLE, "in core reset", 1'b1);
       read_refused(ADDRESS_CTRL, "in core reset", 1'b1);
       read_refused(ADDRESS_COARSE_CYCLES, "in core reset", 1'b1);
       read_refused(ADDRESS_MEM_DATA, "in core reset", 1'b1);
@@ -845,6 +893,7 @@
       read_expect(ADDRESS_MEM_ADDR, memory_address, "after core reset");
       read_expect(ADDRESS_VELOCITY, 32'h0000_2C5A, "after core reset");
       read_expect(ADDRESS_IRQ, 32'h0, "after core reset");
+      read_expect(ADDRESS_IRQ_ENABLE, 32'h1, "after core reset");
       command(CTRL_RERUN, 1'b1, "RERUN with no capture since the core reset");
 
       // Second reset: START with its setup in the second pclk cycle after the release.
@@ -1463,7 +1512,7 @@
       logic [11:0] local_addresses [0:4];
       logic [31:0] masks [0:4];
       logic [31:0] pattern;
-      logic [11:0] unmapped [0:13];
+      logic [11:0] unmapped [0:12];
       logic [11:0] read_only [0:9];
       logic error;
       int first_cycles;
@@ -1510,8 +1559,8 @@
       end
 
       // Unmapped addresses and read-only registers
-      unmapped = '{12'h018, 12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2F8, 12'h300,
-                   12'h400, 12'h800, 12'hFFC};
+      unmapped = '{12'h01C, 12'h034, 12'h038, 12'h040, 12'h0FC, 12'h180, 12'h1FC, 12'h280, 12'h2F8, 12'h300, 12'h400,
+                   12'h800, 12'hFFC};
       foreach (unmapped[index]) begin
         read_refused(unmapped[index], "unmapped");
         write_refused(unmapped[index], 32'hFFFF_FFFF, "unmapped");
@@ -1681,6 +1730,350 @@
       read_lanes();
     endtask
 
+    // Rising clk_core edges up to time t, counted on from the last one seen
+    static function int core_edges_at(real t);
+      return core_edges + int'($floor((t - last_core_rise) / core_period_ns));
+    endfunction
+
+    // START of a full-scale capture with no coarse hit, which reaches DONE after one coarse pass
+    static task start_no_hits(input string what);
+      full_scale_samples();
+      settings_words = '{32'hFFFF_FFFF, 32'd0, 32'd1, 32'd0};
+      program_settings();
+      start_measurement(what);
+      begin_capture();
+    endtask
+
+    static task wait_for_masked_done(input string what);
+      logic [31:0] status;
+      wait_for_state(STATE_DONE, MEASUREMENT_CYCLES, what, status);
+      wait (!capture_busy);
+      irq_rise_allowed = 1'b0;
+      wait_cycles(200);
+      check_interrupt(1'b1, 1'b0, what);
+    endtask
+
+    // Toggles DONE_ENABLE with IRQ pending, each time at another phase of the two clocks, and
+    // counts the clk_core edges from the pclk edge that samples the setup phase (base 0) or from
+    // the one after (base 1) to the edge where irq_done follows the write. The first base whose
+    // count is the same at every phase places the writes of the sweep across DONE.
+    static task calibrate_enable_writes(input string what);
+      int counts [0:1][0:7];
+      int sampled [0:1];
+      int change_edge;
+      real setup_edge;
+      bit steady;
+      string list;
+
+      for (int toggle = 0; toggle < 8; toggle++) begin
+        repeat (toggle % 3 + 1) @(posedge clk_core);
+        @(posedge pclk);
+        #1;
+        setup_edge = last_pclk_rise + PCLK_PERIOD_NS;
+        for (int base = 0; base < 2; base++)
+          sampled[base] = core_edges_at(setup_edge + base * PCLK_PERIOD_NS);
+        write_done_enable(32'(toggle % 2 == 0), 1, what, 1'b1);
+        change_edge = toggle % 2 == 0 ? irq_rise_edge : irq_fall_edge;
+        for (int base = 0; base < 2; base++)
+          counts[base][toggle] = change_edge - sampled[base];
+        check_interrupt(1'b1, toggle % 2 == 0, what);
+      end
+
+      landing_edges = -1;
+      for (int base = 1; base >= 0; base--) begin
+        steady = 1'b1;
+        list = "";
+        for (int toggle = 0; toggle < 8; toggle++) begin
+          steady &= counts[base][toggle] == counts[base][0];
+          list = {list, $sformatf(" %0d", counts[base][toggle])};
+        end
+        note($sformatf("%s: edges from setup edge %0d to the landing:%s", what, base, list));
+        if (steady) begin
+          landing_base = base;
+          landing_edges = counts[base][0];
+        end
+      end
+    endtask
+
+    // RERUN with IRQ pending and enabled, whose acceptance shows as the fall of irq_done, then an
+    // IRQ_ENABLE write of value placed to land offset clk_core edges after the edge where the
+    // reference RERUN entered DONE. The RERUN waits for a pclk edge from which the write can be
+    // placed there. Both land a whole number of pclk cycles apart, so some offsets cannot be placed,
+    // and placed is 0 for them. The length of a RERUN can differ by an edge from the reference, so
+    // the checks rest on the landing of the write alone: a raised enable lets irq_done rise on that
+    // edge or later, and a lowered one lets it rise only before that edge and then fall on it.
+    static task enable_across_done(input bit value, input int offset, input bit restore, input string what,
+                                   output bit placed);
+      logic error;
+      real setup_edge;
+      real write_setup_edge;
+      int rerun_edge;
+      int write_edge;
+      int first_cycles;
+      int write_cycles;
+      int tries;
+      bit rose;
+      string where;
+
+      where = $sformatf("%s, DONE_ENABLE %0d written %0d edges from DONE", what, value, offset);
+      if (irq_done !== 1'b1)
+        fail($sformatf("%s: irq_done low before the RERUN", where));
+
+      placed = 1'b0;
+      tries = 0;
+      while (!placed && tries < 48) begin
+        @(posedge pclk);
+        #1;
+        setup_edge = last_pclk_rise + PCLK_PERIOD_NS;
+        rerun_edge = core_edges_at(setup_edge + landing_base * PCLK_PERIOD_NS) + rerun_landing_edges;
+        first_cycles = int'($floor((done_edges + offset) * core_period_ns / PCLK_PERIOD_NS)) - 3;
+        for (int cycles = first_cycles; cycles <= first_cycles + 6 && !placed; cycles++)
+          if (core_edges_at(setup_edge + (landing_base + cycles) * PCLK_PERIOD_NS) + landing_edges
+              == rerun_edge + done_edges + offset) begin
+            placed = 1'b1;
+            write_cycles = cycles;
+          end
+        tries++;
+      end
+      if (!placed)
+        return;
+
+      irq_fall_allowed = 1'b1;
+      apb_write(ADDRESS_CTRL, CTRL_RERUN, error, 1'b1);
+      irq_fall_allowed = 1'b0;
+      irq_rise_allowed = 1'b1;
+      if (apb_outcome == APB_COMPLETED && error)
+        fail($sformatf("%s: RERUN gave PSLVERR", where));
+      if (irq_done !== 1'b0)
+        fail($sformatf("%s: irq_done still high after RERUN", where));
+      rerun_edge = irq_fall_edge;
+      if (value)
+        write_done_enable(32'd0, 0, where);
+
+      write_setup_edge = setup_edge + write_cycles * PCLK_PERIOD_NS;
+      while (last_pclk_rise < write_setup_edge - PCLK_PERIOD_NS - 0.5) begin
+        @(posedge pclk);
+        #1;
+      end
+      if (last_pclk_rise > write_setup_edge - PCLK_PERIOD_NS + 0.5) begin
+        fail($sformatf("%s: the pclk edge for the write passed during the RERUN", where));
+        return;
+      end
+      write_edge = core_edges_at(write_setup_edge + landing_base * PCLK_PERIOD_NS) + landing_edges;
+      write_done_enable(32'(value), -1, where, 1'b1);
+
+      while (core_edges < write_edge + 40)
+        @(posedge clk_core);
+      irq_rise_allowed = 1'b0;
+      expect_state(STATE_DONE, where);
+      rose = irq_rise_edge > rerun_edge;
+      if (value && (!rose || irq_rise_edge < write_edge))
+        fail($sformatf("%s: irq_done rose on edge %0d, the write landed on edge %0d", where, irq_rise_edge,
+                       write_edge));
+      if (!value && rose && (irq_rise_edge >= write_edge || irq_fall_edge != write_edge))
+        fail($sformatf("%s: irq_done rose on edge %0d and fell on edge %0d, the write landed on edge %0d", where,
+                       irq_rise_edge, irq_fall_edge, write_edge));
+      if (rose && irq_rise_edge != write_edge)
+        note($sformatf("%s: DONE %0d edges after the RERUN, the write %0d", where, irq_rise_edge - rerun_edge,
+                       write_edge - rerun_edge));
+      else
+        note($sformatf("%s: DONE no earlier than the write, %0d edges after the RERUN", where,
+                       write_edge - rerun_edge));
+      check_interrupt(1'b1, value, where);
+      if (!value && restore)
+        write_done_enable(32'd1, 1, where);
+    endtask
+
+    static task test_irq_enable();
+      logic [31:0] data;
+      logic [31:0] status;
+      logic [31:0] patterns [0:5];
+      logic [11:0] neighbours [0:11];
+      logic error;
+      bit placed;
+      int offsets [0:3];
+      int rerun_edge;
+
+      // ID and reset value
+      read_expect(ADDRESS_ID, ID_UPPER | 32'(lanes), "ID");
+      check_interrupt(1'b0, 1'b1, "reset value");
+
+      // Only bit 0 is kept, and writes to IRQ, CTRL and the settings leave it alone
+      neighbours = '{12'h019, 12'h01A, 12'h01C, ADDRESS_COARSE_CYCLES, ADDRESS_STATUS, 12'h038, 12'h058, 12'h098,
+                     ADDRESS_SOURCE + 12'h018, ADDRESS_CANDIDATE + 12'h018, 12'h418, 12'h818};
+      patterns = '{32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h8000_0000, 32'h0000_0001, 32'h5A5A_A5A4, 32'hA5A5_5A5B};
+      foreach (patterns[index]) begin
+        write_done_enable(patterns[index], 0, "reserved bits");
+        read_expect(ADDRESS_IRQ_ENABLE, patterns[index] & 32'h1, "reserved bits");
+      end
+      // Addresses one bit away from IRQ_ENABLE, with the enable low: the unmapped ones are refused,
+      // writes to the read-only ones are refused, and neither reaches the enable
+      write_done_enable(32'd0, 0, "neighbours");
+      foreach (neighbours[index]) begin
+        if (!(neighbours[index] inside {ADDRESS_STATUS, ADDRESS_COARSE_CYCLES, ADDRESS_SOURCE + 12'h018,
+                                        ADDRESS_CANDIDATE + 12'h018}))
+          read_refused(neighbours[index], "neighbour of IRQ_ENABLE");
+        write_refused(neighbours[index], 32'hFFFF_FFFF, "neighbour of IRQ_ENABLE");
+      end
+      read_expect(ADDRESS_IRQ_ENABLE, 32'd0, "after writes to its neighbours");
+      write_done_enable(32'd1, 0, "neighbours");
+      foreach (neighbours[index])
+        if (neighbours[index] inside {ADDRESS_STATUS, ADDRESS_COARSE_CYCLES, ADDRESS_SOURCE + 12'h018,
+                                      ADDRESS_CANDIDATE + 12'h018})
+          read_expect(neighbours[index], 32'd0, "neighbour of IRQ_ENABLE");
+
+      for (int value = 1; value >= 0; value--) begin
+        write_done_enable(32'(value), 0, "other writes");
+        write_expect(ADDRESS_IRQ, 32'hFFFF_FFFF, "other writes");
+        write_expect(ADDRESS_COARSE_THRESHOLD, 32'(value) ^ 32'hFFFF_FFFF, "other writes");
+        command(CTRL_ABORT, 1'b0, "other writes");
+        irq_rise_allowed = 1'b0;
+        read_expect(ADDRESS_IRQ_ENABLE, 32'(value), "other writes");
+      end
+
+      // Completion with the enable low, then the enable toggled with IRQ pending
+      start_no_hits("masked DONE");
+      wait_for_masked_done("masked DONE");
+      calibrate_enable_writes("enable toggled in DONE");
+      if (landing_edges < 0) begin
+        fail("enable toggled in DONE: the landing of an IRQ_ENABLE write moves with the clock phase");
+        return;
+      end
+      write_done_enable(32'd1, 1, "enable raised in DONE");
+
+      // RERUN from DONE: clk_core edges from its setup edge to its acceptance and on to DONE
+      @(posedge pclk);
+      #1;
+      rerun_edge = core_edges_at(last_pclk_rise + (landing_base + 1) * PCLK_PERIOD_NS);
+      irq_fall_allowed = 1'b1;
+      apb_write(ADDRESS_CTRL, CTRL_RERUN, error, 1'b1);
+      irq_fall_allowed = 1'b0;
+      irq_rise_allowed = 1'b1;
+      if (error || irq_done !== 1'b0)
+        fail($sformatf("RERUN from DONE: PSLVERR %0d, irq_done %b after it", error, irq_done));
+      rerun_landing_edges = irq_fall_edge - rerun_edge;
+      wait_for_irq(MEASUREMENT_CYCLES, "RERUN from DONE");
+      done_edges = irq_rise_edge - irq_fall_edge;
+      note($sformatf("from setup edge %0d a RERUN lands after %0d clk_core edges and an IRQ_ENABLE write after %0d; DONE follows the RERUN after %0d",
+                     landing_base, rerun_landing_edges, landing_edges, done_edges));
+      check_interrupt(1'b1, 1'b1, "RERUN from DONE");
+
+      // IRQ_ENABLE writes that land around the edge that enters DONE, raising the enable and
+      // lowering it. The last leaves IRQ pending and masked.
+      for (int value = 1; value >= 0; value--)
+        for (int step = 0; step < 4; step++) begin
+          offsets = '{0, -1, 1, -2};
+          enable_across_done(value, offsets[step], !(value == 0 && step == 3), "sweep", placed);
+          if (!placed)
+            note($sformatf("sweep: no pclk edge places an IRQ_ENABLE write of %0d %0d edges from DONE", value,
+                           offsets[step]));
+        end
+      if (irq_done !== 1'b0 || !placed)
+        write_done_enable(32'd0, 1, "sweep");
+
+      // Clear while masked: the raised enable finds nothing pending
+      clear_irq("clear while masked");
+      write_done_enable(32'd1, 0, "enable raised after a masked clear");
+      wait_cycles(100);
+      check_interrupt(1'b0, 1'b1, "enable raised after a masked clear");
+
+      // presetn in mid-traffic, with an IRQ_ENABLE read in flight, leaves a low enable low
+      write_done_enable(32'd0, 0, "presetn");
+      start_no_hits("presetn");
+      wait_for_state(STATE_COARSE, 40000, "presetn", status);
+      @(posedge pclk);
+      #5;
+      fork
+        apb_read(ADDRESS_IRQ_ENABLE, data, error);
+        begin
+          @(posedge pclk);
+          @(posedge pclk);
+          #7;
+          presetn = 1'b0;
+        end
+      join
+      repeat (6) @(posedge pclk);
+      #4;
+      presetn = 1'b1;
+      apb_read(ADDRESS_IRQ_ENABLE, data, error, 1'b1);
+      if (apb_outcome == APB_COMPLETED && (error || data !== 32'd0))
+        fail($sformatf("IRQ_ENABLE read in the first pclk cycle after presetn: PSLVERR %0d, data 0x%08x", error, data));
+
+      // A write in the first pclk cycle after presetn takes effect
+      repeat (3) @(posedge pclk);
+      #5;
+      presetn = 1'b0;
+      repeat (4) @(posedge pclk);
+      #4;
+      presetn = 1'b1;
+      write_done_enable(32'd1, 0, "first pclk cycle after presetn", 1'b1);
+      read_expect(ADDRESS_IRQ_ENABLE, 32'd1, "after presetn");
+      expect_state(STATE_COARSE, "after presetn");
+      write_done_enable(32'd0, 0, "after presetn");
+      wait_for_masked_done("after presetn");
+
+      // presetn with IRQ pending and masked
+      @(posedge pclk);
+      #5;
+      presetn = 1'b0;
+      repeat (4) @(posedge pclk);
+      #4;
+      presetn = 1'b1;
+      wait_cycles(50);
+      check_interrupt(1'b1, 1'b0, "presetn in a masked DONE");
+
+      // Core reset with IRQ pending and masked. The enable returns to 1 with nothing pending, and
+      // an IRQ_ENABLE write in the first pclk cycle after the release is refused at once.
+      @(posedge pclk);
+      #5;
+      rst_core_n = 1'b0;
+      write_refused(ADDRESS_IRQ_ENABLE, 32'd0, "in core reset", 1'b1);
+      read_refused(ADDRESS_IRQ_ENABLE, "in core reset", 1'b1);
+      repeat (5) @(posedge pclk);
+      read_refused(ADDRESS_IRQ_ENABLE, "last cycle of the core reset", 1'b1);
+      #3;
+      rst_core_n = 1'b1;
+      apb_write(ADDRESS_IRQ_ENABLE, 32'd0, error);
+      if (apb_outcome == APB_COMPLETED && (!error || apb_waits != 0))
+        fail($sformatf("IRQ_ENABLE write in the first pclk cycle after the core reset: PSLVERR %0d after %0d wait states",
+                       error, apb_waits));
+      check_interrupt(1'b0, 1'b1, "core reset in a masked DONE");
+      wait_cycles(50);
+      if (irq_done !== 1'b0)
+        fail("irq_done high after the core reset in a masked DONE");
+
+      // Core reset during a measurement, with an IRQ_ENABLE read in flight
+      write_done_enable(32'd0, 0, "core reset");
+      start_no_hits("core reset");
+      wait_for_state(STATE_COARSE, 40000, "core reset", status);
+      read_expect(ADDRESS_IRQ_ENABLE, 32'd0, "core reset");
+      @(posedge pclk);
+      #5;
+      fork
+        apb_read(ADDRESS_IRQ_ENABLE, data, error);
+        begin
+          @(posedge pclk);
+          @(posedge pclk);
+          #7;
+          rst_core_n = 1'b0;
+        end
+      join
+      if (apb_outcome == APB_COMPLETED && !error && data !== 32'd0)
+        fail($sformatf("IRQ_ENABLE read in flight at the core reset returned 0x%08x without PSLVERR", data));
+      irq_rise_allowed = 1'b0;
+      write_refused(ADDRESS_IRQ_ENABLE, 32'd1, "in core reset", 1'b1);
+      repeat (10) @(posedge pclk);
+      read_refused(ADDRESS_IRQ_ENABLE, "last cycle of the core reset", 1'b1);
+      #3;
+      rst_core_n = 1'b1;
+      apb_read(ADDRESS_IRQ_ENABLE, data, error);
+      if (apb_outcome == APB_COMPLETED && (!error || apb_waits != 0))
+        fail($sformatf("IRQ_ENABLE read in the first pclk cycle after the core reset: PSLVERR %0d after %0d wait states",
+                       error, apb_waits));
+      check_interrupt(1'b0, 1'b1, "core reset during a measurement");
+      expect_state(STATE_IDLE, "core reset during a measurement");
+    endtask
+
     // Watchdog in clk_core cycles, about twice the length of each run with two lanes
     static function int watchdog_cycles(string name);
       case (name)
@@ -1694,6 +2087,7 @@
         "busy_access":  return 400000;
         "rerun":        return 450000;
         "test_mode":    return 1000;
+        "irq_enable":   return 950000;
         default:        return 420000;
       endcase
     endfunction
@@ -1793,14 +2187,37 @@
   end
 
   // Interrupt monitor
-  // irq_done may rise only while a measurement runs and fall only around a clear or a reset.
-  always @(posedge irq_done)
+  // irq_done may rise only while a measurement runs or DONE_ENABLE is raised, never while the
+  // enable is low, and fall only around a clear, a reset or a lowered enable.
+  always @(posedge clk_core) begin
+    core_edges = core_edges + 1;
+    last_core_rise = $realtime;
+  end
+
+  always @(negedge rst_core_n)
+    done_enable = 1'b1;
+
+  always @(posedge irq_done) begin
+    irq_rise_edge = core_edges;
     if (monitors_on && !irq_rise_allowed)
-      Bench::fail("irq_done rose with no measurement running");
+      Bench::fail("irq_done rose with no measurement running and no DONE_ENABLE raised");
+    else if (monitors_on && !done_enable && !done_enable_changing)
+      Bench::fail("irq_done rose with DONE_ENABLE low");
+  end
 
-  always @(negedge irq_done)
+  always @(negedge irq_done) begin
+    irq_fall_edge = core_edges;
     if (monitors_on && !irq_fall_allowed)
-      Bench::fail("irq_done fell with no clear, START, RERUN, ABORT or reset");
+      Bench::fail("irq_done fell with no clear, START, RERUN, ABORT, reset or lowered DONE_ENABLE");
+  end
+
+  // irq_done comes from a clk_core register, so apart from the core reset it moves only on a
+  // rising clk_core edge. The edge process above has run by then, because the register's update
+  // is nonblocking.
+  always @(irq_done)
+    if (monitors_on && !$isunknown(irq_done) && rst_core_pin !== 1'b0
+        && !(clk_core === 1'b1 && $realtime == last_core_rise))
+      Bench::fail("irq_done changed away from a rising clk_core edge");
 
   // APB reset monitor
   always @(posedge pclk or posedge clk_core)
@@ -1901,6 +2318,7 @@
       "rerun":        Bench::test_rerun();
       "registers":    Bench::test_registers();
       "test_mode":    Bench::test_test_mode();
+      "irq_enable":   Bench::test_irq_enable();
       default:        Bench::fail($sformatf("unknown run '%s'", test_name));
     endcase
     repeat (4) @(posedge pclk);
diff -ru a/tb/pimd_tb_pkg.sv b/tb/pimd_tb_pkg.sv
--- a/tb/pimd_tb_pkg.sv	2026-12-21 01:12:48.739105379 +0000
+++ b/tb/pimd_tb_pkg.sv	2026-12-21 00:49:22.898942486 +0000
@@ -10,6 +10,7 @@
   localparam logic [11:0] ADDRESS_IRQ              = 12'h00C;
   localparam logic [11:0] ADDRESS_COARSE_CYCLES    = 12'h010;
   localparam logic [11:0] ADDRESS_MEM_DATA         = 12'h014;
+  localparam logic [11:0] ADDRESS_IRQ_ENABLE       = 12'h018;
   localparam logic [11:0] ADDRESS_COARSE_THRESHOLD = 12'h020;
   localparam logic [11:0] ADDRESS_FINE_THRESHOLD   = 12'h024;
   localparam logic [11:0] ADDRESS_ENERGY_FLOOR     = 12'h028;
@@ -22,7 +23,7 @@
   localparam logic [31:0] CTRL_RERUN = 32'h2;
   localparam logic [31:0] CTRL_ABORT = 32'h4;
 
-  localparam logic [31:0] ID_UPPER = 32'h5049_0100;
+  localparam logic [31:0] ID_UPPER = 32'h5049_0200;
 
   // Sequencer states
   localparam int STATE_IDLE     = 0;
