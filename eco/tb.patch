--- a/tb/icic_tb.sv
+++ b/tb/icic_tb.sv
@@ -15,7 +15,7 @@
   localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
   localparam logic [11:0] REG_SYMBOLS    = 12'h020;
 
-  localparam logic [31:0] ID_VALUE       = 32'h1C1C_0100;
+  localparam logic [31:0] ID_VALUE       = 32'h1C1C_0101;
   localparam logic [31:0] CONFIG_RESET   = 32'h0000_0033;
   localparam logic [31:0] CARRIERS_RESET = 32'h1D50_02B0;
   localparam logic [31:0] PERIOD_RESET   = 32'h0000_2040;
@@ -24,10 +24,12 @@
   localparam logic [31:0] STATUS_PENDING    = 32'h2;
   localparam logic [31:0] STATUS_BUSY       = 32'h4;
 
-  localparam logic [31:0] EVENT_OVERRUN   = 32'h1;
-  localparam logic [31:0] EVENT_FRAMING   = 32'h2;
-  localparam logic [31:0] EVENT_OVERFLOW  = 32'h4;
-  localparam logic [31:0] EVENT_FRAME_CUT = 32'h8;
+  localparam logic [31:0] EVENT_OVERRUN     = 32'h1;
+  localparam logic [31:0] EVENT_FRAMING     = 32'h2;
+  localparam logic [31:0] EVENT_OVERFLOW    = 32'h4;
+  localparam logic [31:0] EVENT_FRAME_CUT   = 32'h8;
+  localparam logic [31:0] EVENT_SYMBOL_DONE = 32'h10;
+  localparam logic [31:0] EVENTS_ALL        = 32'h1F;
 
   localparam logic [31:0] COMMAND_APPLY = 32'h1;
   localparam logic [31:0] COMMAND_FLUSH = 32'h2;
@@ -580,7 +582,7 @@
   // ck_fab side
 
   // AHB transfer list, run back to back by ahb_run
-  localparam int XFER_MAX = 16;
+  localparam int XFER_MAX = 64;
   int          xfer_count = 0;
   bit          xfer_write        [XFER_MAX];
   logic [11:0] xfer_address      [XFER_MAX];
@@ -599,10 +601,20 @@
   // register state behind irq as far as the bench knows it
   bit          irq_watch = 1'b0;
   bit          events_exact = 1'b0;
-  logic [3:0]  irq_enable_model = '0;
-  logic [3:0]  events_model = '0;
+  logic [4:0]  irq_enable_model = '0;
+  logic [4:0]  events_model = '0;
   int          irq_settle = 0;
 
+  // ck_fab cycles, and irq pulses while the bench counts them
+  longint      fab_cycle = 0;
+  longint      xfer_done_cycle [XFER_MAX];
+  bit          irq_count_on = 1'b0;
+  int          irq_high_cycles = 0;
+  longint      irq_first_high = -1;
+
+  // carriers before the end of a frame at which bursts around the end start
+  localparam int FRAME_END_LEAD = 48;
+
   // queue one transfer; expect_waits -1 accepts any wait up to the limit
   task automatic xfer_add(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           input int expect_waits = 0, input logic [2:0] size = 3'd2, input bit expect_error = 1'b0,
@@ -629,6 +641,7 @@
   // judge a transfer whose data phase ends at the coming edge
   task automatic xfer_complete(input int index, input logic response);
     xfer_rdata[index] = ahb_hrdata;
+    xfer_done_cycle[index] = fab_cycle;
     if (xfer_expect_error[index]) begin
       if (!response || !xfer_error_early[index] || xfer_waits[index] != 1) begin
         fail($sformatf("%s size %0d: expected a two-cycle ERROR, seen hresp %b after %0d wait states (first cycle hresp %b)",
@@ -646,13 +659,13 @@
 
     // follow IRQ_ENABLE and EVENTS
     if (xfer_write[index] && xfer_address[index] == REG_IRQ_ENABLE) begin
-      irq_enable_model = xfer_wdata[index][3:0];
+      irq_enable_model = xfer_wdata[index][4:0];
       irq_settle = 2;
     end else if (xfer_write[index] && xfer_address[index] == REG_EVENTS) begin
-      events_model &= ~xfer_wdata[index][3:0];
+      events_model &= ~xfer_wdata[index][4:0];
       irq_settle = 2;
     end else if (!xfer_write[index] && xfer_address[index] == REG_EVENTS) begin
-      events_model = ahb_hrdata[3:0];
+      events_model = ahb_hrdata[4:0];
       irq_settle = 2;
     end
   endtask
@@ -674,6 +687,16 @@
     end
   end
 
+  always @(negedge ck_fab) begin
+    fab_cycle++;
+    if (irq_count_on && irq === 1'b1) begin
+      irq_high_cycles++;
+      if (irq_first_high < 0) begin
+        irq_first_high = fab_cycle;
+      end
+    end
+  end
+
   // run the queued transfers back to back, driven and sampled at the falling edge of ck_fab
   task automatic ahb_run();
     int next;
@@ -844,6 +867,18 @@
     end
   endtask
 
+  // poll SYMBOLS until it reads the given count
+  task automatic wait_symbols(input int count, input string what);
+    logic [31:0] value;
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      ahb_read(REG_SYMBOLS, value);
+      if (value == 32'(count)) begin
+        return;
+      end
+    end
+    fail($sformatf("%s: SYMBOLS stayed %0d after 50 reads, expected %0d", what, value, count));
+  endtask
+
   // poll EVENTS until all given bits are set
   task automatic wait_events(input logic [31:0] bits, input int reads, input string what);
     logic [31:0] value;
@@ -882,34 +917,145 @@
     note("rst_core_n asserted");
   endtask
 
-  // read STATUS in every ck_fab cycle, where a bit of fall_mask must not rise and one of rise_mask must not fall
+  // Read STATUS in every ck_fab cycle, where a bit of fall_mask must not rise and one of rise_mask must
+  // not fall. Other transfers queued by the caller run between the first read and the rest.
   task automatic status_burst(input int reads, input logic [31:0] fall_mask, input logic [31:0] rise_mask,
-                              input string what);
-    xfer_count = 0;
+                              input string what, input int others = 0);
+    int previous;
+    if (others == 0) begin
+      xfer_count = 0;
+    end
     for (int r = 0; r < reads; r++) begin
-      xfer_add(1'b0, REG_STATUS, '0, 0);
+      if (r == 0 && others > 0) begin
+        continue;
+      end
+      xfer_add(1'b0, REG_STATUS, '0, (r == 1 && others > 0 && xfer_write[others]) ? 1 : 0);
     end
     ahb_run();
-    for (int r = 1; r < reads; r++) begin
-      if ((~xfer_rdata[r - 1] & xfer_rdata[r] & fall_mask) != 0
-          || (xfer_rdata[r - 1] & ~xfer_rdata[r] & rise_mask) != 0) begin
-        fail($sformatf("%s: STATUS %h then %h at reads %0d and %0d", what, xfer_rdata[r - 1], xfer_rdata[r], r, r + 1));
+    previous = 0;
+    for (int r = others + 1; r < others + reads; r++) begin
+      if ((~xfer_rdata[previous] & xfer_rdata[r] & fall_mask) != 0
+          || (xfer_rdata[previous] & ~xfer_rdata[r] & rise_mask) != 0) begin
+        fail($sformatf("%s: STATUS %h then %h at transfers %0d and %0d", what, xfer_rdata[previous], xfer_rdata[r],
+                       previous + 1, r + 1));
       end
+      previous = r;
     end
   endtask
 
-  // hold the core reset, then release it with STATUS reads from the first ck_fab cycle on
-  task automatic release_core_reset(input int hold_edges);
+  // Hold the core reset, then release it with STATUS reads from the first ck_fab cycle on. A caller
+  // that queues a STATUS read and other transfers gets them run between the first read and the rest.
+  task automatic release_core_reset(input int hold_edges, input int others = 0);
     while (reset_assert_edges < hold_edges) begin
       @(negedge ck_fab);
     end
     release_core_first = 1'b1;
-    status_burst(12, STATUS_CORE_RESET, 0, "release of the core reset");
+    status_burst(12, STATUS_CORE_RESET, 0, "release of the core reset", others);
     if ((xfer_rdata[0] & STATUS_CORE_RESET) == 0) begin
       fail($sformatf("STATUS %h in the first cycle after the core reset release, expected CORE_RESET", xfer_rdata[0]));
     end
   endtask
 
+  // wait until the frame after the given number of checked frames is close to its last carrier
+  task automatic wait_frame_end(input int frames, input string what);
+    while (frames_checked == frames && frame_position < last_carrier - first_carrier + 1 - FRAME_END_LEAD) begin
+      @(negedge ck_fab);
+    end
+    if (frames_checked != frames) begin
+      fail($sformatf("%s: frame %0d ended before the bench was ready for it", what, frames));
+    end
+  endtask
+
+  // Read EVENTS and SYMBOLS in turn in every ck_fab cycle while an event word with a symbol count
+  // arrives. SYMBOLS must take one step from the given count, and SYMBOL_DONE must rise between
+  // the same two reads. Lead transfers queued by the caller run first.
+  task automatic symbol_done_burst(input logic [15:0] symbols_before, input int step, input int reads, input string what,
+                                   input int lead = 0);
+    logic [15:0] symbols_after;
+    int advanced;
+    bit done;
+
+    symbols_after = symbols_before + 16'(step);
+    xfer_count = lead;
+    for (int r = 0; r < reads; r++) begin
+      xfer_add(1'b0, r % 2 == 0 ? REG_EVENTS : REG_SYMBOLS, '0, (r == 0 && lead > 0 && xfer_write[lead - 1]) ? 1 : 0);
+    end
+    ahb_run();
+
+    // find the step in SYMBOLS
+    advanced = -1;
+    for (int r = lead + 1; r < lead + reads; r += 2) begin
+      if (advanced < 0 && xfer_rdata[r] == 32'(symbols_before)) begin
+        continue;
+      end
+      if (xfer_rdata[r] !== 32'(symbols_after)) begin
+        fail($sformatf("%s: SYMBOLS %0d in cycle %0d of the reads, expected %0d and then %0d in one step", what,
+                       xfer_rdata[r], r - lead + 1, symbols_before, symbols_after));
+        return;
+      end
+      if (advanced < 0) begin
+        advanced = r;
+      end
+    end
+    if (advanced < 0) begin
+      fail($sformatf("%s: SYMBOLS stayed %0d over %0d ck_fab cycles of reads", what, symbols_before, reads));
+      return;
+    end
+    if (advanced == lead + 1) begin
+      fail($sformatf("%s: SYMBOLS already read %0d in the first cycle of the reads", what, symbols_after));
+      return;
+    end
+
+    // check SYMBOL_DONE against the step
+    for (int r = lead; r < lead + reads; r += 2) begin
+      done = (xfer_rdata[r] & EVENT_SYMBOL_DONE) != 0;
+      if ((done && r < advanced - 1) || (!done && r > advanced)) begin
+        fail($sformatf("%s: EVENTS %h in cycle %0d of the reads, while SYMBOLS read %0d in cycle %0d and %0d in cycle %0d",
+                       what, xfer_rdata[r], r - lead + 1, symbols_before, advanced - lead - 1, symbols_after,
+                       advanced - lead + 1));
+        return;
+      end
+    end
+    note($sformatf("%s: SYMBOLS %0d to %0d and SYMBOL_DONE set together, in cycle %0d of the reads", what,
+                   symbols_before, symbols_after, advanced - lead + 1));
+  endtask
+
+  // Write 1 to SYMBOL_DONE in every ck_fab cycle while the word of a symbol arrives, with only its
+  // interrupt enabled. The word meets a clearing write, and the event must stay set for that cycle,
+  // so irq must pulse between the writes.
+  task automatic clear_meets_symbol_done(input logic [15:0] symbols_before, input int writes, input string what);
+    longint first_write;
+    longint last_write;
+
+    irq_high_cycles = 0;
+    irq_first_high = -1;
+    xfer_count = 0;
+    xfer_add(1'b0, REG_SYMBOLS, '0, 0);
+    for (int w = 0; w < writes; w++) begin
+      xfer_add(1'b1, REG_EVENTS, EVENT_SYMBOL_DONE, 0);
+    end
+    xfer_add(1'b0, REG_SYMBOLS, '0, 1);
+    irq_count_on = 1'b1;
+    ahb_run();
+    irq_count_on = 1'b0;
+    first_write = xfer_done_cycle[1];
+    last_write = xfer_done_cycle[writes];
+
+    if (xfer_rdata[0] !== 32'(symbols_before) || xfer_rdata[writes + 1] !== 32'(symbols_before + 16'd1)) begin
+      fail($sformatf("%s: SYMBOLS %0d before and %0d after the clearing writes, expected %0d and %0d", what,
+                     xfer_rdata[0], xfer_rdata[writes + 1], symbols_before, symbols_before + 16'd1));
+    end else if (irq_high_cycles == 0) begin
+      fail($sformatf("%s: irq stayed low through %0d clearing writes, so SYMBOL_DONE was lost to the write in its cycle",
+                     what, writes));
+    end else if (irq_first_high < first_write + 3 || irq_first_high > last_write - 3) begin
+      fail($sformatf("%s: irq rose at ck_fab cycle %0d, too near the clearing writes' ends (%0d to %0d) to tell",
+                     what, irq_first_high, first_write, last_write));
+    end else begin
+      note($sformatf("%s: irq high for %0d cycle(s) from ck_fab cycle %0d, within the writes of cycles %0d to %0d",
+                     what, irq_high_cycles, irq_first_high, first_write, last_write));
+    end
+  endtask
+
   // write the case set and apply it at a time when no symbol can start
   task automatic program_set(input int constellation_value, input int iterations_value);
     xfer_count = 0;
@@ -1144,6 +1290,122 @@
 
   // case runs
 
+  // SYMBOL_DONE around two more fabric resets, after the frame of symbol 0
+  task automatic fab_reset_symbol_done();
+    int write_index;
+
+    // set SYMBOL_DONE with symbol 0 and enable it
+    wait_frame_end(0, "SYMBOL_DONE of symbol 0");
+    symbol_done_burst(0, 1, 48, "frame of symbol 0");
+    ahb_write(REG_IRQ_ENABLE, EVENT_OVERFLOW | EVENT_SYMBOL_DONE);
+    expect_irq(1'b1, "irq with SYMBOL_DONE set and enabled");
+
+    // Hold the fabric reset while symbols 1 and 2 leave. The core counts both into the one event
+    // word that it sends once the register file is out of reset.
+    @(negedge ck_fab);
+    rst_fab_n = 1'b0;
+    irq_enable_model = '0;
+    events_model = '0;
+    irq_settle = 2;
+    note("rst_fab_n asserted with SYMBOL_DONE set and enabled, held while symbols 1 and 2 leave");
+    @(negedge ck_fab);
+    if (irq !== 1'b0) begin
+      fail($sformatf("irq %b after the first ck_fab edge of the fabric reset, expected 0", irq));
+    end
+    while (frames_checked < 3) begin
+      @(negedge ck_fab);
+    end
+    fab_cycles(20);
+
+    // read EVENTS and SYMBOLS in turn from the first cycle after the release, through the word that
+    // counts both symbols
+    release_fab_first = 1'b1;
+    symbol_done_burst(0, 2, 40, "word of symbols 1 and 2 after the fabric reset");
+    if (xfer_rdata[0] !== 0) begin
+      fail($sformatf("EVENTS %h in the first cycle after the fabric reset, expected 0", xfer_rdata[0]));
+    end
+    expect_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after the fabric reset");
+    expect_irq(1'b0, "irq with SYMBOL_DONE set by the word of two symbols and not enabled");
+    ahb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
+    expect_irq(1'b1, "irq with SYMBOL_DONE set by the word of two symbols and enabled");
+
+    // check that the word set the event once
+    ahb_write(REG_EVENTS, EVENT_SYMBOL_DONE);
+    expect_irq(1'b0, "irq after clearing SYMBOL_DONE");
+    fab_cycles(40);
+    expect_register(REG_EVENTS, 0, EVENT_SYMBOL_DONE, "SYMBOL_DONE 40 cycles after its clear, with no symbol left");
+    expect_register(REG_SYMBOLS, 2, '1, "SYMBOLS after the word of two symbols");
+
+    // Pulse the fabric reset twice with no symbol left, reading IRQ_ENABLE in the first cycle after
+    // the one and enabling SYMBOL_DONE in the first cycle after the other. No word follows, so EVENTS
+    // and SYMBOLS stay 0.
+    for (int pulse = 0; pulse < 2; pulse++) begin
+      @(negedge ck_fab);
+      rst_fab_n = 1'b0;
+      irq_enable_model = '0;
+      events_model = '0;
+      irq_settle = 2;
+      note("rst_fab_n asserted with no symbol left");
+      fab_cycles(3);
+      release_fab_first = 1'b1;
+      xfer_count = 0;
+      if (pulse == 0) begin
+        xfer_add(1'b0, REG_IRQ_ENABLE, '0, 0);
+      end
+      write_index = xfer_count;
+      xfer_add(1'b1, REG_IRQ_ENABLE, EVENT_SYMBOL_DONE, 0);
+      xfer_add(1'b0, REG_IRQ_ENABLE, '0, 1);
+      xfer_add(1'b0, REG_EVENTS, '0, 0);
+      xfer_add(1'b0, REG_SYMBOLS, '0, 0);
+      ahb_run();
+      if (pulse == 0 && xfer_rdata[0] !== 0) begin
+        fail($sformatf("IRQ_ENABLE %h in the first cycle after a fabric reset, expected 0", xfer_rdata[0]));
+      end
+      if (xfer_rdata[write_index + 1] !== EVENT_SYMBOL_DONE || xfer_rdata[write_index + 2] !== 0
+          || xfer_rdata[write_index + 3] !== 0) begin
+        fail($sformatf("SYMBOL_DONE enabled in cycle %0d after a fabric reset with no symbol left: IRQ_ENABLE %h EVENTS %h SYMBOLS %h, expected %h, 0 and 0",
+                       write_index + 1, xfer_rdata[write_index + 1], xfer_rdata[write_index + 2],
+                       xfer_rdata[write_index + 3], EVENT_SYMBOL_DONE));
+      end
+    end
+    events_exact = 1'b1;
+    fab_cycles(40);
+    expect_register(REG_EVENTS, 0, '1, "EVENTS 40 cycles after the fabric reset with no symbol left");
+    expect_register(REG_SYMBOLS, 0, '1, "SYMBOLS 40 cycles after the fabric reset with no symbol left");
+
+    // write the case set again for the checks at the end
+    program_set(constellation, iterations);
+    note("SYMBOL_DONE checked around the fabric resets");
+  endtask
+
+  // SYMBOL_DONE with the frames of symbols 0 and 1 of the workload
+  task automatic workload_symbol_done();
+    // check the event against SYMBOLS as symbol 0 leaves
+    wait_frame_end(0, "SYMBOL_DONE of symbol 0");
+    symbol_done_burst(0, 1, 48, "frame of symbol 0");
+
+    // Raise and lower its enable with the event set. OVERRUN holds irq high until its enable is
+    // lowered, so lower that first.
+    ahb_write(REG_IRQ_ENABLE, 0);
+    expect_irq(1'b0, "irq with no event enabled");
+    ahb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
+    expect_irq(1'b1, "irq once SYMBOL_DONE is enabled while set");
+    ahb_write(REG_IRQ_ENABLE, 0);
+    expect_irq(1'b0, "irq once SYMBOL_DONE's enable is lowered");
+    ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN | EVENT_SYMBOL_DONE);
+    expect_irq(1'b1, "irq with OVERRUN and SYMBOL_DONE enabled");
+
+    // clear it, then clear it again in every cycle while symbol 1 leaves
+    ahb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
+    ahb_write(REG_EVENTS, EVENT_SYMBOL_DONE);
+    expect_irq(1'b0, "irq after clearing SYMBOL_DONE");
+    expect_register(REG_EVENTS, 0, EVENT_SYMBOL_DONE, "SYMBOL_DONE after its clear");
+    wait_frame_end(1, "clearing writes around the end of symbol 1");
+    clear_meets_symbol_done(1, 56, "clearing writes around the end of symbol 1");
+    ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN);
+    note("SYMBOL_DONE checked on the frames of symbols 0 and 1");
+  endtask
+
   task automatic case_scenario();
     logic [31:0] value;
 
@@ -1195,7 +1457,18 @@
       end
       read_all_registers(32'((iterations << 4) | constellation), STATUS_CORE_RESET | STATUS_PENDING,
                          "registers in reset A");
-      release_core_reset(100);
+
+      // read EVENTS and IRQ_ENABLE straight after reset A, before any symbol has left
+      xfer_count = 0;
+      xfer_add(1'b0, REG_STATUS, '0, 0);
+      xfer_add(1'b0, REG_EVENTS, '0, 0);
+      xfer_add(1'b0, REG_IRQ_ENABLE, '0, 0);
+      release_core_reset(100, 2);
+      if ((xfer_rdata[1] & (EVENT_FRAME_CUT | EVENT_SYMBOL_DONE)) !== EVENT_FRAME_CUT
+          || xfer_rdata[2] !== EVENT_FRAME_CUT) begin
+        fail($sformatf("after reset A: EVENTS %h and IRQ_ENABLE %h in cycles 2 and 3, expected FRAME_CUT without SYMBOL_DONE and %h",
+                       xfer_rdata[1], xfer_rdata[2], EVENT_FRAME_CUT));
+      end
 
       // let symbols 2 and 3 out before 4 goes in
       flush_after_symbol(3);
@@ -1204,6 +1477,17 @@
       end
       expect_register(REG_STATUS, 0, '1, "STATUS with symbols 2 and 3 out");
 
+      // raise and lower SYMBOL_DONE's enable with the event set by symbols 2 and 3
+      wait_symbols(2, "SYMBOLS with symbols 2 and 3 out");
+      expect_register(REG_EVENTS, EVENT_FRAME_CUT | EVENT_SYMBOL_DONE, EVENT_FRAME_CUT | EVENT_SYMBOL_DONE,
+                      "EVENTS with symbols 2 and 3 out");
+      ahb_write(REG_EVENTS, EVENT_FRAME_CUT);
+      expect_irq(1'b0, "irq with SYMBOL_DONE set and only FRAME_CUT enabled");
+      ahb_write(REG_IRQ_ENABLE, EVENT_FRAME_CUT | EVENT_SYMBOL_DONE);
+      expect_irq(1'b1, "irq once SYMBOL_DONE is enabled while set");
+      ahb_write(REG_IRQ_ENABLE, EVENT_FRAME_CUT);
+      expect_irq(1'b0, "irq once SYMBOL_DONE's enable is lowered");
+
       // apply with the core idle, which must stay pending until symbol 4 is processed
       ahb_write(REG_COMMAND, COMMAND_APPLY, -1);
       hold_pending(100, "apply between streams");
@@ -1238,8 +1522,29 @@
                        path_offset, path_offer));
       end
       wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 50, "STATUS.CORE_RESET during reset B");
-      release_core_reset(100);
+
+      // enable SYMBOL_DONE alone straight after reset B, and find the event still set
+      xfer_count = 0;
+      xfer_add(1'b0, REG_STATUS, '0, 0);
+      xfer_add(1'b1, REG_IRQ_ENABLE, EVENT_SYMBOL_DONE, 0);
+      xfer_add(1'b0, REG_IRQ_ENABLE, '0, 1);
+      xfer_add(1'b0, REG_EVENTS, '0, 0);
+      release_core_reset(100, 3);
+      if (xfer_rdata[2] !== EVENT_SYMBOL_DONE
+          || (xfer_rdata[3] & (EVENT_FRAME_CUT | EVENT_SYMBOL_DONE)) !== (EVENT_FRAME_CUT | EVENT_SYMBOL_DONE)) begin
+        fail($sformatf("after reset B: IRQ_ENABLE %h and EVENTS %h, expected %h and FRAME_CUT with SYMBOL_DONE kept",
+                       xfer_rdata[2], xfer_rdata[3], EVENT_SYMBOL_DONE));
+      end
+      expect_irq(1'b1, "irq with SYMBOL_DONE kept through reset B");
+      expect_register(REG_SYMBOLS, 2, '1, "SYMBOLS after reset B");
+
+      // clear SYMBOL_DONE, which only symbol 6 may set again
+      ahb_write(REG_EVENTS, EVENT_SYMBOL_DONE);
+      expect_irq(1'b0, "irq after clearing SYMBOL_DONE");
       flush_after_symbol(7);
+      wait_frame_end(2, "SYMBOL_DONE of symbol 6");
+      symbol_done_burst(2, 1, 48, "frame of symbol 6, the first after reset B");
+      expect_irq(1'b1, "irq with SYMBOL_DONE set by symbol 6");
     end else if (test_name == "fab_reset") begin
       // Pulse the fabric reset while symbol 0 is processed, list 1 is complete and symbol 2 has not
       // started. A stray stream boundary after the reset would then cut symbol 1 from list 2.
@@ -1282,6 +1587,7 @@
       end
       note($sformatf("set rewritten and applied by sample %0d of symbol 1", sample_offset));
       flush_after_symbol(2);
+      fab_reset_symbol_done();
     end else if (test_name == "flush") begin
       // end stream A at symbol 3 and start stream B at symbol 4
       flush_after_symbol(3);
@@ -1326,6 +1632,10 @@
       end
     end
 
+    if (test_name == "workload") begin
+      workload_symbol_done();
+    end
+
     // wait for every frame, then a quiet tail
     while (frames_checked < frames_needed) begin
       @(negedge ck_fab);
@@ -1363,8 +1673,9 @@
     if (test_name == "core_reset" && (value & EVENT_FRAME_CUT) == 0) begin
       fail($sformatf("EVENTS %h: FRAME_CUT not set after the core resets", value));
     end
-    read_all_registers(32'((iterations << 4) | (test_name == "config" ? 2 : constellation)), 0, "registers at the end",
-                       1'b0);
+    // the set sent after the last fabric reset stays pending, because no symbol follows it
+    read_all_registers(32'((iterations << 4) | (test_name == "config" ? 2 : constellation)),
+                       test_name == "fab_reset" ? STATUS_PENDING : 0, "registers at the end", 1'b0);
     ahb_read(REG_SYMBOLS, value);
     note($sformatf("SYMBOLS %0d", value));
     if (test_name != "core_reset" && test_name != "fab_reset" && value != 32'(frames_checked)) begin
@@ -1386,7 +1697,7 @@
 
   task automatic registers_scenario();
     logic [11:0] rw_address [4] = '{REG_CONFIG, REG_CARRIERS, REG_PERIOD, REG_IRQ_ENABLE};
-    logic [31:0] rw_mask    [4] = '{32'h0000_0033, 32'h1FFF_1FFF, 32'h0000_3FFF, 32'h0000_000F};
+    logic [31:0] rw_mask    [4] = '{32'h0000_0033, 32'h1FFF_1FFF, 32'h0000_3FFF, 32'h0000_001F};
     logic [31:0] rw_reset   [4] = '{CONFIG_RESET, CARRIERS_RESET, PERIOD_RESET, 32'h0};
     logic [31:0] patterns   [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
     logic [11:0] unmapped   [4] = '{12'h024, 12'h040, 12'h400, 12'hFFC};
@@ -1469,12 +1780,21 @@
     xfer_add(1'b1, REG_IRQ_ENABLE, 32'h0000_0000);
     xfer_add(1'b1, REG_IRQ_ENABLE, 32'h0000_0000);
     xfer_add(1'b0, REG_IRQ_ENABLE, '0, 1);
+    xfer_add(1'b1, REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
+    xfer_add(1'b0, REG_IRQ_ENABLE, '0, 1);
+    xfer_add(1'b1, REG_EVENTS, EVENT_SYMBOL_DONE);
+    xfer_add(1'b0, REG_EVENTS, '0, 1);
+    xfer_add(1'b1, REG_IRQ_ENABLE, 32'h0000_0000);
     ahb_run();
     if (xfer_rdata[1] !== 32'h21 || xfer_rdata[3] !== 32'h1234_0567 || xfer_rdata[5] !== 32'h21
         || xfer_rdata[6] !== 32'h2800 || xfer_rdata[9] !== 32'h0) begin
       fail($sformatf("reads after writes gave CONFIG %h CARRIERS %h CONFIG %h PERIOD %h IRQ_ENABLE %h",
                      xfer_rdata[1], xfer_rdata[3], xfer_rdata[5], xfer_rdata[6], xfer_rdata[9]));
     end
+    if (xfer_rdata[11] !== EVENT_SYMBOL_DONE || xfer_rdata[13] !== 32'h0) begin
+      fail($sformatf("IRQ_ENABLE %h after writing SYMBOL_DONE's enable, EVENTS %h after writing 1 to a clear SYMBOL_DONE",
+                     xfer_rdata[11], xfer_rdata[13]));
+    end
     for (int r = 0; r < 4; r++) begin
       ahb_write(rw_address[r], rw_reset[r]);
     end
@@ -1508,7 +1828,7 @@
     wait_status(STATUS_BUSY, 0, 50, "both applies acknowledged");
 
     // raise FRAMING and OVERFLOW with an early smp_last and a list of 257 entries
-    ahb_write(REG_EVENTS, 32'hF);
+    ahb_write(REG_EVENTS, EVENTS_ALL);
     expect_register(REG_EVENTS, 0, '1, "EVENTS after clearing");
     streams_on = 1'b1;
     wait_events(EVENT_FRAMING | EVENT_OVERFLOW, 400, "early smp_last and long list");
@@ -1519,8 +1839,10 @@
     // follow irq through IRQ_ENABLE and single-bit clears
     ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN | EVENT_FRAME_CUT);
     expect_irq(1'b0, "irq with OVERRUN and FRAME_CUT enabled");
-    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    ahb_write(REG_IRQ_ENABLE, EVENTS_ALL);
     expect_irq(1'b1, "irq with every event enabled");
+    ahb_write(REG_IRQ_ENABLE, EVENT_SYMBOL_DONE);
+    expect_irq(1'b0, "irq with only SYMBOL_DONE enabled, after event words that count no symbol");
     ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN);
     expect_irq(1'b0, "irq with only OVERRUN enabled");
     ahb_write(REG_IRQ_ENABLE, EVENT_FRAMING);
@@ -1542,7 +1864,7 @@
 
     // enable every event, so that irq rises with FRAME_CUT
     events_exact = 1'b0;
-    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    ahb_write(REG_IRQ_ENABLE, EVENTS_ALL);
 
     // close an open request with a core reset, with STATUS read in every cycle around the assertion
     ahb_write(REG_COMMAND, COMMAND_APPLY, 0);
@@ -1581,7 +1903,7 @@
     ahb_write(REG_EVENTS, EVENT_FRAME_CUT);
     expect_irq(1'b0, "irq after clearing FRAME_CUT");
     events_exact = 1'b1;
-    ahb_write(REG_IRQ_ENABLE, 32'hF);
+    ahb_write(REG_IRQ_ENABLE, EVENTS_ALL);
     fab_cycles(20);
     expect_register(REG_SYMBOLS, 0, '1, "SYMBOLS with no frame out");
     note("FRAME_CUT checked");
