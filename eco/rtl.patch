--- a/rtl/icic_regfile.sv
+++ b/rtl/icic_regfile.sv
@@ -41,7 +41,8 @@
   localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd7;
   localparam logic [9:0] ADDR_SYMBOLS    = 10'd8;
 
-  localparam logic [31:0] IDENTIFICATION = 32'h1C1C0100;
+  // The low byte is the metal revision: 0x00 up to release 1.2, 0x01 from the first metal fix
+  localparam logic [31:0] IDENTIFICATION = 32'h1C1C0101;
 
   localparam logic [1:0]  RESET_CONSTELLATION = 2'd3;
   localparam logic [1:0]  RESET_ITERATIONS    = 2'd3;
@@ -96,12 +97,12 @@
   logic [12:0] first;
   logic [12:0] last;
   logic [13:0] period;
-  logic [3:0]  irq_enable;
-  logic [3:0]  events;
+  logic [4:0]  irq_enable;
+  logic [4:0]  events;
   logic [15:0] symbols;
   logic        event_new;
-  logic [3:0]  event_set;
-  logic [3:0]  event_clear;
+  logic [4:0]  event_set;
+  logic [4:0]  event_clear;
 
   assign fab_rst = ~rst_fab_n;
 
@@ -207,7 +208,7 @@
       first         <= RESET_FIRST;
       last          <= RESET_LAST;
       period        <= RESET_PERIOD;
-      irq_enable    <= 4'd0;
+      irq_enable    <= 5'd0;
     end else if (write_commit) begin
       if (phase_address == ADDR_CONFIG) begin
         constellation <= ahb_hwdata[1:0];
@@ -221,7 +222,7 @@
         period <= ahb_hwdata[13:0];
       end
       if (phase_address == ADDR_IRQ_ENABLE) begin
-        irq_enable <= ahb_hwdata[3:0];
+        irq_enable <= ahb_hwdata[4:0];
       end
     end
   end
@@ -267,15 +268,17 @@
 
   // events from the core
   assign event_new   = link_up & (event_toggle_delayed ^ event_ack);
-  assign event_set   = {core_down_sync & ~core_down_prev, event_new ? event_word[2:0] : 3'd0};
-  assign event_clear = (write_commit & (phase_address == ADDR_EVENTS)) ? ahb_hwdata[3:0] : 4'd0;
+  // SYMBOL_DONE is set in the cycle in which SYMBOLS advances: an event word with a symbol count
+  assign event_set   = {event_new & (|event_word[8:3]), core_down_sync & ~core_down_prev,
+                        event_new ? event_word[2:0] : 3'd0};
+  assign event_clear = (write_commit & (phase_address == ADDR_EVENTS)) ? ahb_hwdata[4:0] : 5'd0;
 
   // A core reset already under way when the register file leaves its own reset is not an event.
   always_ff @(posedge clk) begin
     if (fab_rst) begin
       event_ack      <= 1'b0;
       core_down_prev <= 1'b1;
-      events         <= 4'd0;
+      events         <= 5'd0;
       symbols        <= 16'd0;
       irq            <= 1'b0;
     end else begin
@@ -297,8 +300,8 @@
       ADDR_CARRIERS:   read_value = {3'd0, last, 3'd0, first};
       ADDR_PERIOD:     read_value = {18'd0, period};
       ADDR_STATUS:     read_value = {29'd0, busy, pending, core_down_sync};
-      ADDR_EVENTS:     read_value = {28'd0, events};
-      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      ADDR_EVENTS:     read_value = {27'd0, events};
+      ADDR_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       ADDR_SYMBOLS:    read_value = {16'd0, symbols};
       default:         read_value = 32'd0;
     endcase
