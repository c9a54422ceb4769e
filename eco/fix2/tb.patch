--- a/tb/icic_tb.sv
+++ b/tb/icic_tb.sv
@@ -50,6 +50,9 @@
   // sample of symbol 2 of the register run that carries an early smp_last
   localparam int PULSE_SAMPLE = 40;
 
+  // ck_core cycles that a queued first sample waits before the flush run writes FLUSH
+  localparam int FLUSH_DELAY = 350;
+
   // clocks
   real core_period = 0.714;
   int  core_high_ps;
@@ -203,6 +206,9 @@
   int          sample_reset_symbol [2] = '{-1, -1};
   bit          reset_request = 1'b0;
 
+  // ck_core cycle at which the offered sample began to wait, -1 while none waits
+  longint      sample_wait_from = -1;
+
   // core reset of one ck_core edge, timed so that the logic enters reset in the cycle after the
   // sample at pulse_offset of pulse_symbol is accepted
   int          pulse_symbol = -1;
@@ -217,6 +223,8 @@
   int          path_list = 0;
   int          path_offset = 0;
   int          path_pause_list = -1;
+  int          path_hold_list = -1;
+  int          path_hold_entry = 0;
 
   // carrier sink and checker
   bit          carrier_held = 1'b0;
@@ -420,6 +428,13 @@
     end
 
     sample_waits += longint'(sample_offer && smp_ready !== 1'b1);
+    if (sample_offer && smp_ready !== 1'b1) begin
+      if (sample_wait_from < 0) begin
+        sample_wait_from = cycle;
+      end
+    end else begin
+      sample_wait_from = -1;
+    end
     if (sample_offer && smp_ready === 1'b1) begin
       sample_offer = 1'b0;
       if (sample_is_lead_in) begin
@@ -466,6 +481,9 @@
       if (path_list == path_pause_list && path_offset == list_length[path_list] / 2 && core_windows_seen < 2) begin
         open = 1'b0;
       end
+      if (path_list == path_hold_list && path_offset == path_hold_entry) begin
+        open = 1'b0;
+      end
       if (open && chance(path_rate)) begin
         path_offer = 1'b1;
         path_word = path_mem[path_pointer][47:0];
@@ -1077,6 +1095,38 @@
     note($sformatf("flush after symbol %0d taken by the core", symbol));
   endtask
 
+  // Flush while the first sample of a symbol waits in the sample input. Samples 0 and 1 are in and
+  // sample 2 is offered. smp_ready must stay low until BUSY falls, so that the core takes the flush
+  // with the first sample still queued.
+  task automatic flush_with_first_sample_queued(input int symbol, input logic [31:0] events, input string cause);
+    longint wait_from;
+
+    // wait for smp_ready low behind sample 1
+    while (!(sample_symbol == symbol && sample_offset == 2 && sample_wait_from >= 0
+             && cycle - sample_wait_from >= FLUSH_DELAY)) begin
+      if (sample_symbol > symbol || (sample_symbol == symbol && sample_offset > 2)) begin
+        fail($sformatf("sample %0d of symbol %0d offered, expected sample 2 of symbol %0d held off (%s)", sample_offset,
+                       sample_symbol, symbol, cause));
+        return;
+      end
+      @(negedge ck_fab);
+    end
+    wait_from = sample_wait_from;
+    note($sformatf("samples 0 and 1 of symbol %0d in, smp_ready low since ck_core cycle %0d (%s)", symbol, wait_from,
+                   cause));
+
+    // check the events of the wait, then flush
+    expect_register(REG_EVENTS, events, ~EVENT_SYMBOL_DONE, $sformatf("EVENTS with symbol %0d queued", symbol));
+    ahb_write(REG_COMMAND, COMMAND_FLUSH, -1);
+    wait_status(STATUS_BUSY, 0, 100, $sformatf("flush with symbol %0d queued", symbol));
+    if (sample_wait_from != wait_from || sample_symbol != symbol || sample_offset != 2) begin
+      fail($sformatf("smp_ready rose before the flush was taken: symbol %0d sample %0d offered, waiting since ck_core cycle %0d, expected sample 2 of symbol %0d waiting since %0d",
+                     sample_symbol, sample_offset, sample_wait_from, symbol, wait_from));
+      return;
+    end
+    note($sformatf("flush taken by the core at ck_core cycle %0d with symbol %0d queued", cycle, symbol));
+  endtask
+
   // setup
 
   task automatic file_must_exist(input string name);
@@ -1226,6 +1276,8 @@
       flush_after[0] = 3;
       flush_after[1] = 5;
       sample_hold_symbol = 4;
+      path_hold_list = 4;
+      path_hold_entry = 3;
       cycle_estimate = 8192 + 6 * symbol_cycles(8, 0);
     end else if (test_name == "framing") begin
       framing_run = 1'b1;
@@ -1412,7 +1464,7 @@
     program_set(constellation, first_iterations >= 0 ? first_iterations : iterations);
 
     // enable the interrupt of the event that the run raises, or of one that it must not raise
-    if (test_name == "workload") begin
+    if (test_name == "workload" || test_name == "flush") begin
       ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN);
     end else if (test_name == "framing") begin
       ahb_write(REG_IRQ_ENABLE, EVENT_FRAMING);
@@ -1589,10 +1641,33 @@
       flush_after_symbol(2);
       fab_reset_symbol_done();
     end else if (test_name == "flush") begin
-      // end stream A at symbol 3 and start stream B at symbol 4
-      flush_after_symbol(3);
+      // end stream A with symbol 3 queued behind three full slots
+      flush_with_first_sample_queued(3, EVENT_OVERRUN, "no sample slot free");
+      ahb_write(REG_EVENTS, EVENT_OVERRUN);
+      expect_irq(1'b0, "irq after clearing OVERRUN of symbol 3");
+      events_exact = 1'b1;
+
+      // Release symbols 4 and 5 only once a slot is free for each. Neither may overrun, so symbol 5
+      // waits for list 4 alone.
+      while (frames_checked < 2) begin
+        @(negedge ck_fab);
+      end
+      sample_hold_symbol = 5;
+      note("frames 0 and 1 out, symbol 4 released");
+      while (frames_checked < 3) begin
+        @(negedge ck_fab);
+      end
+      if (path_list != 4 || path_offset != 3) begin
+        fail($sformatf("list %0d at entry %0d when symbol 5 is released, expected list 4 held after entry 2", path_list,
+                       path_offset));
+      end
       sample_hold_symbol = -1;
-      flush_after_symbol(5);
+      note("frame 2 out, symbol 5 released with list 4 held after entry 2");
+
+      // end stream B with symbol 5 queued behind list 4
+      flush_with_first_sample_queued(5, 0, "list 4 incomplete");
+      path_hold_list = -1;
+      note("rest of list 4 released");
     end else if (test_name == "config") begin
       // apply twice once symbol 0 is leaving, so the second waits for the first
       while (carriers_seen == 0) begin
@@ -1661,6 +1736,9 @@
     if (test_name == "workload" && (value & EVENT_OVERRUN) == 0) begin
       fail($sformatf("EVENTS %h: OVERRUN not set, though the inputs outran the block", value));
     end
+    if (test_name == "flush" && (value & EVENT_OVERRUN) != 0) begin
+      fail($sformatf("EVENTS %h: OVERRUN set again after the one of symbol 3 was cleared", value));
+    end
     if (test_name == "framing" && (value & EVENT_FRAMING) == 0) begin
       fail($sformatf("EVENTS %h: FRAMING not set", value));
     end
