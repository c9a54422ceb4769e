--- a/tests/units/regfile/tb_regfile.sv
+++ b/tests/units/regfile/tb_regfile.sv
@@ -168,6 +168,7 @@
   int          event_mode = 0;
   bit          pulse_after_reset = 1'b0;
   bit          pulse_framing = 1'b0;
+  int          symbol_pulses = 0;
   logic [43:0] loads [$];
   logic [43:0] last_taken = '0;
   int          takes = 0;
@@ -237,6 +238,12 @@
       pulse_framing = 1'b0;
     end
 
+    // symbols on request, one a cycle
+    if (symbol_pulses > 0) begin
+      sym_done      <= 1'b1;
+      symbol_pulses--;
+    end
+
     // pulse in the first cycle after the core reset ends
     if (pulse_after_reset && core_rst && u_reset.released) begin
       sym_done          <= 1'b1;
@@ -254,6 +261,15 @@
     end
   end
 
+  // symbol counts of the event words, as the core sends them
+  int word_counts [$];
+
+  always @(posedge ck_core) begin
+    if (u_link.event_due && u_link.link_up && !core_rst) begin
+      word_counts.push_back(int'(event_word[8:3]));
+    end
+  end
+
   function automatic longint symbols_before(input int cycles);
     return sym_history[(history_index + 64 - cycles) % 64];
   endfunction
@@ -460,7 +476,7 @@
                     pend_flag, event_toggle})) begin
       fail("an output is unknown after reset");
     end
-    check_read(ID, 32'h1C1C0100);
+    check_read(ID, 32'h1C1C0101);
     check_read(CONFIG, 32'h00000033);
     check_read(CARRIERS, 32'h1D5002B0);
     check_read(PERIOD, 32'h00002040);
@@ -492,13 +508,13 @@
     bus_write(PERIOD, 32'h00002400);
     check_read(PERIOD, 32'h00002400);
     bus_write(IRQ_ENABLE, 32'hFFFFFFFF);
-    check_read(IRQ_ENABLE, 32'h0000000F);
+    check_read(IRQ_ENABLE, 32'h0000001F);
     bus_write(IRQ_ENABLE, 32'h00000000);
     check_read(IRQ_ENABLE, 32'h00000000);
 
     $display("read-only registers and unmapped offsets");
     bus_write(ID, 32'h12345678);
-    check_read(ID, 32'h1C1C0100);
+    check_read(ID, 32'h1C1C0101);
     bus_write(STATUS, 32'hFFFFFFFF);
     check_read(STATUS, 32'd0);
     bus_write(SYMBOLS, 32'hFFFFFFFF);
@@ -550,7 +566,7 @@
     expect_value("CARRIERS after write", 64'(tr_rdata[3]), 64'h01230456);
     expect_value("PERIOD after write", 64'(tr_rdata[5]), 64'h3000);
     expect_value("IRQ_ENABLE after write", 64'(tr_rdata[7]), 64'h5);
-    expect_value("ID after read", 64'(tr_rdata[8]), 64'h1C1C0100);
+    expect_value("ID after read", 64'(tr_rdata[8]), 64'h1C1C0101);
     expect_value("CONFIG after read", 64'(tr_rdata[9]), 64'h21);
     expect_value("CONFIG after two writes", 64'(tr_rdata[12]), 64'h30);
     for (int i = 0; i < tr_count; i++) begin
@@ -628,7 +644,7 @@
     $display("apply while the core is in reset");
     take_mode = 1;
     flushes_before = flushes;
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     #1000;
     rst_core_n = 1'b0;
     wait_status(CORE_RESET, CORE_RESET, 20, "core reset seen");
@@ -667,7 +683,7 @@
     $display("core reset in mid-traffic, with an open request");
     take_mode = 1;
     event_mode = 1;
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     fab_cycles(100);
     event_mode = 0;
     events_drain();
@@ -734,7 +750,7 @@
       end
     end
     bus_read(EVENTS, value);
-    expect_value("FRAME_CUT and OVERFLOW", 64'(value & 32'hC), 64'hC);
+    expect_value("SYMBOL_DONE, FRAME_CUT and OVERFLOW", 64'(value & 32'h1C), 64'h1C);
   endtask
 
   task automatic test_fab_reset_traffic(input int length);
@@ -747,7 +763,7 @@
     event_mode = 1;
     queue_clear();
     void'(queue_random_set(1'b1));
-    queue_write(IRQ_ENABLE, 32'h3);
+    queue_write(IRQ_ENABLE, 32'h13);
     bus_run();
     queue_clear();
     set = queue_random_set(1'b1);
@@ -789,7 +805,7 @@
         fail("SYMBOLS out of range after fabric reset");
       end
     end
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     queue_clear();
     legal[shadow_set()] = 1'b1;
     queue_write(COMMAND, 32'd1);
@@ -835,7 +851,7 @@
     longint counted;
     $display("event bursts");
     take_mode = 0;
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     events_drain();
     bus_read(SYMBOLS, value);
     start = value[15:0];
@@ -853,13 +869,15 @@
     $display("  %0d symbols sent", sym_count - counted);
     expect_value("SYMBOLS after bursts", 64'(16'(value[15:0] - start)), 64'(16'(sym_count - counted)));
     bus_read(EVENTS, value);
-    expect_value("EVENTS after bursts", 64'(value[2:0]), 64'(events_seen));
+    expect_value("EVENTS after bursts", 64'(value[4:0]), 64'({sym_count > counted, 1'b0, events_seen}));
 
     $display("clear one event at a time");
     for (int i = 0; i < 3; i++) begin
       bus_write(EVENTS, 32'(1 << i));
-      check_read(EVENTS, 32'(7 & ~((2 << i) - 1)));
+      check_read(EVENTS, 32'(32'h17 & ~((2 << i) - 1)));
     end
+    bus_write(EVENTS, 32'h10);
+    check_read(EVENTS, 32'h0);
 
     $display("symbol count wraps");
     counted = sym_count;
@@ -872,14 +890,14 @@
     bus_read(SYMBOLS, value);
     $display("  %0d symbols sent", sym_count - counted);
     expect_value("SYMBOLS after wrap", 64'(16'(value[15:0] - start)), 64'(16'(sym_count - counted)));
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     check_read(EVENTS, 32'd0);
   endtask
 
   task automatic test_clear_meets_event();
     int polls;
     $display("EVENTS clear in the cycle an event arrives");
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     pulse_framing = 1'b1;
     events_drain();
     check_read(EVENTS, 32'h2);
@@ -896,7 +914,27 @@
     events_drain();
     check_read(EVENTS, 32'h2);
     expect_value("clears that met an event", 64'(clear_meets_event), 64'd1);
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
+    check_read(EVENTS, 32'h0);
+
+    $display("SYMBOL_DONE clear in the cycle a word with a symbol count arrives");
+    symbol_pulses = 1;
+    events_drain();
+    check_read(EVENTS, 32'h10);
+    symbol_pulses = 1;
+    polls = 0;
+    @(negedge ck_fab);
+    while (u_regfile.event_toggle_sync == u_regfile.event_toggle_delayed && polls < 50) begin
+      @(negedge ck_fab);
+      polls++;
+    end
+    queue_clear();
+    queue_write(EVENTS, 32'h10);
+    bus_run(1'b1);
+    events_drain();
+    check_read(EVENTS, 32'h10);
+    expect_value("clears that met an event", 64'(clear_meets_event), 64'd2);
+    bus_write(EVENTS, 32'h10);
     check_read(EVENTS, 32'h0);
   endtask
 
@@ -904,7 +942,7 @@
     int loads_before;
     $display("core reset of one cycle");
     take_mode = 1;
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     loads_before = loads.size();
     @(negedge ck_core);
     rst_core_n = 1'b0;
@@ -915,7 +953,7 @@
     expect_value("sets loaded after a short core reset", 64'(loads.size() - loads_before), 64'd1);
     expect_value("last set loaded", 64'(loads[$]), 64'(last_taken));
     check_read(EVENTS, 32'h8);
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
   endtask
 
   task automatic test_both_resets(input bit core_first);
@@ -949,13 +987,13 @@
   task automatic test_irq();
     $display("interrupt");
     take_mode = 1;
-    bus_write(EVENTS, 32'hF);
+    bus_write(EVENTS, 32'h1F);
     bus_write(IRQ_ENABLE, 32'h0);
     event_mode = 1;
     core_cycles(2000);
     event_mode = 0;
     events_drain();
-    check_read(EVENTS, 32'h7);
+    check_read(EVENTS, 32'h17);
     expect_value("irq with no enable", 64'(irq), 64'd0);
     for (int i = 0; i < 3; i++) begin
       bus_write(IRQ_ENABLE, 32'(1 << i));
@@ -968,6 +1006,16 @@
     bus_write(EVENTS, 32'h4);
     fab_cycles(2);
     expect_value("irq after clearing its event", 64'(irq), 64'd0);
+    bus_write(IRQ_ENABLE, 32'h10);
+    fab_cycles(2);
+    expect_value("irq with SYMBOL_DONE enabled while set", 64'(irq), 64'd1);
+    bus_write(IRQ_ENABLE, 32'h0);
+    fab_cycles(2);
+    expect_value("irq with SYMBOL_DONE's enable lowered", 64'(irq), 64'd0);
+    bus_write(IRQ_ENABLE, 32'h10);
+    bus_write(EVENTS, 32'h10);
+    fab_cycles(2);
+    expect_value("irq after clearing SYMBOL_DONE", 64'(irq), 64'd0);
     bus_write(IRQ_ENABLE, 32'h8);
     rst_core_n = 1'b0;
     wait_status(CORE_RESET, CORE_RESET, 20, "core reset for FRAME_CUT");
@@ -981,6 +1029,205 @@
     bus_write(IRQ_ENABLE, 32'h0);
   endtask
 
+  // Read EVENTS and SYMBOLS in turn in every fabric cycle, starting at once when asked. SYMBOLS must
+  // take one step of the given size, and SYMBOL_DONE must rise between the same two reads.
+  task automatic symbol_burst(input logic [15:0] count_before, input int step, input int reads, input string what,
+                              input bit start_now = 1'b0);
+    logic [15:0] count_after;
+    int advanced;
+    bit done;
+    count_after = count_before + 16'(step);
+    queue_clear();
+    for (int r = 0; r < reads; r++) begin
+      queue_read(r % 2 == 0 ? EVENTS : SYMBOLS);
+    end
+    bus_run(start_now);
+    advanced = -1;
+    for (int r = 1; r < reads; r += 2) begin
+      if (advanced < 0 && tr_rdata[r][15:0] == count_before) begin
+        continue;
+      end
+      if (tr_rdata[r] !== 32'(count_after)) begin
+        fail($sformatf("%s: SYMBOLS %0d at read %0d, expected %0d and then %0d in one step", what, tr_rdata[r], r,
+                       count_before, count_after));
+        return;
+      end
+      if (advanced < 0) begin
+        advanced = r;
+      end
+    end
+    if (advanced < 2) begin
+      fail($sformatf("%s: SYMBOLS step from %0d to %0d not seen within the reads (at read %0d)", what, count_before, count_after,
+                     advanced));
+      return;
+    end
+    for (int r = 0; r < reads; r += 2) begin
+      done = tr_rdata[r][4];
+      if ((done && r < advanced - 1) || (!done && r > advanced)) begin
+        fail($sformatf("%s: EVENTS 0x%0h at read %0d, with SYMBOLS %0d at read %0d and %0d at read %0d", what,
+                       tr_rdata[r], r, count_before, advanced - 2, count_after, advanced));
+        return;
+      end
+    end
+    $display("  SYMBOLS %0d to %0d with SYMBOL_DONE, at read %0d", count_before, count_after, advanced);
+  endtask
+
+  // wait for the word that the core sends after the given number of words, and check its count
+  task automatic expect_word(input int index, input int count, input string what);
+    int polls = 0;
+    while (word_counts.size() <= index && polls < 200) begin
+      @(negedge ck_core);
+      polls++;
+    end
+    if (word_counts.size() <= index) begin
+      fail($sformatf("%s: no event word sent", what));
+    end else begin
+      expect_value({what, ": symbol count of the event word"}, 64'(word_counts[index]), 64'(count));
+    end
+  endtask
+
+  task automatic test_symbol_counts();
+    logic [31:0] value;
+    logic [15:0] start;
+    int words;
+    $display("SYMBOL_DONE with words of 0, 1 and 5 symbols");
+    take_mode = 0;
+    event_mode = 0;
+    bus_write(EVENTS, 32'h1F);
+    bus_write(IRQ_ENABLE, 32'h10);
+    bus_read(SYMBOLS, value);
+    start = value[15:0];
+
+    // a word without a symbol sets only its own event
+    words = word_counts.size();
+    pulse_framing = 1'b1;
+    expect_word(words, 0, "framing alone");
+    events_drain();
+    check_read(EVENTS, 32'h2);
+    check_read(SYMBOLS, 32'(start));
+    expect_value("irq after a word without a symbol", 64'(irq), 64'd0);
+
+    // one symbol
+    words = word_counts.size();
+    symbol_pulses = 1;
+    symbol_burst(start, 1, 40, "one symbol");
+    expect_word(words, 1, "one symbol");
+    fab_cycles(2);
+    expect_value("irq after one symbol", 64'(irq), 64'd1);
+    bus_write(EVENTS, 32'h12);
+    fab_cycles(2);
+    expect_value("irq after clearing SYMBOL_DONE", 64'(irq), 64'd0);
+
+    // Send five symbols while the word of a framing error is on its way, so that all five travel
+    // in the next word.
+    words = word_counts.size();
+    pulse_framing = 1'b1;
+    while (word_counts.size() == words) begin
+      @(posedge ck_core);
+    end
+    symbol_pulses = 5;
+    symbol_burst(start + 16'd1, 5, 40, "five symbols in one word");
+    expect_word(words + 1, 5, "five symbols in one word");
+    bus_write(EVENTS, 32'h12);
+    events_drain();
+    check_read(EVENTS, 32'h0);
+    check_read(SYMBOLS, 32'(start + 16'd6));
+    expect_value("irq after clearing the word of five symbols", 64'(irq), 64'd0);
+    bus_write(IRQ_ENABLE, 32'h0);
+  endtask
+
+  task automatic test_symbol_resets();
+    logic [31:0] value;
+    int words;
+    $display("SYMBOL_DONE and its enable through a core reset");
+    take_mode = 1;
+    event_mode = 0;
+    bus_write(EVENTS, 32'h1F);
+    bus_write(IRQ_ENABLE, 32'h10);
+    symbol_pulses = 1;
+    events_drain();
+    check_read(EVENTS, 32'h10);
+    bus_read(SYMBOLS, value);
+    rst_core_n = 1'b0;
+    wait_status(CORE_RESET, CORE_RESET, 20, "core reset seen");
+    check_read(EVENTS, 32'h18);
+    check_read(IRQ_ENABLE, 32'h10);
+    expect_value("irq in core reset with SYMBOL_DONE enabled", 64'(irq), 64'd1);
+
+    // symbols in core reset are lost with it
+    bus_write(EVENTS, 32'h10);
+    symbol_pulses = 3;
+    core_cycles(10);
+
+    // read and write from the first cycle after the release
+    @(negedge ck_fab);
+    rst_core_n = 1'b1;
+    queue_clear();
+    queue_read(EVENTS);
+    queue_read(IRQ_ENABLE);
+    queue_write(IRQ_ENABLE, 32'h18);
+    queue_read(IRQ_ENABLE);
+    for (int i = 0; i < 16; i++) begin
+      queue_read(EVENTS);
+    end
+    queue_read(SYMBOLS);
+    bus_run(1'b1);
+    expect_value("EVENTS in the first cycle after the core reset", 64'(tr_rdata[0]), 64'h8);
+    expect_value("IRQ_ENABLE in the first cycle after the core reset", 64'(tr_rdata[1]), 64'h10);
+    expect_value("IRQ_ENABLE written after the core reset", 64'(tr_rdata[3]), 64'h18);
+    for (int i = 4; i < 20; i++) begin
+      expect_value($sformatf("EVENTS at read %0d after the core reset", i), 64'(tr_rdata[i]), 64'h8);
+    end
+    expect_value("SYMBOLS after the core reset", 64'(tr_rdata[20]), 64'(value));
+    wait_status(PENDING, 32'd0, 200, "resend after the core reset");
+    check_read(EVENTS, 32'h8);
+
+    // a symbol after the reset sets it again
+    symbol_pulses = 1;
+    symbol_burst(value[15:0], 1, 40, "first symbol after the core reset");
+
+    $display("SYMBOL_DONE and its enable through a fabric reset");
+    bus_write(EVENTS, 32'h08);
+    bus_write(IRQ_ENABLE, 32'h10);
+    fab_cycles(2);
+    expect_value("irq before the fabric reset", 64'(irq), 64'd1);
+    @(negedge ck_fab);
+    rst_fab_n = 1'b0;
+    shadow_reset();
+    @(negedge ck_fab);
+    expect_value("irq after the first edge of the fabric reset", 64'(irq), 64'd0);
+
+    // two symbols in fabric reset, which the core sends in one word after it
+    words = word_counts.size();
+    symbol_pulses = 2;
+    fab_cycles(8);
+    rst_fab_n = 1'b1;
+    symbol_burst(16'd0, 2, 40, "two symbols in fabric reset", 1'b1);
+    expect_value("EVENTS in the first cycle after the fabric reset", 64'(tr_rdata[0]), 64'h0);
+    expect_word(words, 2, "two symbols in fabric reset");
+    check_read(IRQ_ENABLE, 32'h0);
+    expect_value("irq with SYMBOL_DONE not enabled after the fabric reset", 64'(irq), 64'd0);
+
+    // enable it in the first cycle after another fabric reset, with no symbol in it
+    @(negedge ck_fab);
+    rst_fab_n = 1'b0;
+    fab_cycles(3);
+    rst_fab_n = 1'b1;
+    queue_clear();
+    queue_write(IRQ_ENABLE, 32'h10);
+    queue_read(IRQ_ENABLE);
+    queue_read(EVENTS);
+    bus_run(1'b1);
+    expect_value("IRQ_ENABLE written in the first cycle after the fabric reset", 64'(tr_rdata[1]), 64'h10);
+    expect_value("EVENTS after the fabric reset", 64'(tr_rdata[2]), 64'h0);
+    events_drain();
+    check_read(EVENTS, 32'h0);
+    check_read(SYMBOLS, 32'h0);
+    expect_value("irq with SYMBOL_DONE enabled and clear", 64'(irq), 64'd0);
+    wait_taken(DEFAULT_SET, "resend after the fabric resets");
+    bus_write(IRQ_ENABLE, 32'h0);
+  endtask
+
   bit completed = 1'b0;
 
   initial begin
@@ -1025,6 +1272,8 @@
     test_events();
     test_clear_meets_event();
     test_irq();
+    test_symbol_counts();
+    test_symbol_resets();
 
     completed = 1'b1;
     $finish(0);
