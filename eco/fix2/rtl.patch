--- a/rtl/icic.sv
+++ b/rtl/icic.sv
@@ -68,6 +68,7 @@
   logic [13:0] pend_period;
   logic        pend_take;
   logic        flush;
+  logic [1:0]  first_queued;
   logic        ev_overrun;
   logic        ev_framing;
   logic        ev_overflow;
@@ -304,6 +305,7 @@
     .symbol_begin   (symbol_begin),
     .symbol_drop    (symbol_drop),
     .symbol_tag     (symbol_tag),
+    .first_queued   (first_queued),
     .complete_valid (complete_valid),
     .complete_slot  (complete_slot),
     .complete_tag   (complete_tag),
@@ -332,7 +334,8 @@
     .symbol_drop  (symbol_drop),
     .symbol_tag   (symbol_tag),
     .list_pending (list_pending),
-    .flush        (flush),
+    .flush_taken  (flush),
+    .first_queued (first_queued),
     .fit_ready    (fit_ready),
     .fit_load     (fit_load),
     .fit_release  (fit_release),
--- a/rtl/icic_path_in.sv
+++ b/rtl/icic_path_in.sv
@@ -16,7 +16,8 @@
   input  logic        symbol_drop,
   input  logic [1:0]  symbol_tag,
   output logic        list_pending,
-  input  logic        flush,
+  input  logic        flush_taken,
+  input  logic [1:0]  first_queued,
 
   output logic        fit_ready,
   input  logic        fit_load,
@@ -38,6 +39,9 @@
   logic        active;
   logic        waking;
 
+  logic        flush;
+  logic [1:0]  flush_wait;
+
   logic        port_fire;
   logic        head_valid;
   logic [44:0] head_data;
@@ -120,6 +124,20 @@
   logic [63:0]      mem_wdata;
   logic [2:0][63:0] mem_rdata;
 
+  // A flush follows the latest symbol whose first sample the port has taken. One that arrives while such
+  // samples are queued in the sample input waits for as many symbols to begin, on the free-running clock.
+  assign flush = (flush_taken & first_queued == 2'd0) | (flush_wait == 2'd1 & symbol_begin);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      flush_wait <= 2'd0;
+    end else if (flush_taken && first_queued != 2'd0) begin
+      flush_wait <= first_queued;
+    end else if (flush_wait != 2'd0 && symbol_begin) begin
+      flush_wait <= flush_wait - 2'd1;
+    end
+  end
+
   // gate the clock while no list moves
   assign port_fire = pth_valid & pth_ready;
   assign active = rst | port_clear | waking | port_fire | head_valid | write_valid
--- a/rtl/icic_sample_in.sv
+++ b/rtl/icic_sample_in.sv
@@ -16,6 +16,7 @@
   output logic             symbol_begin,
   output logic             symbol_drop,
   output logic [1:0]       symbol_tag,
+  output logic [1:0]       first_queued,
 
   output logic             complete_valid,
   output logic [1:0]       complete_slot,
@@ -175,6 +176,11 @@
     end
   end
 
+  // First samples that the port has taken and whose symbols have not begun: one at the head until its
+  // symbol can begin, and one in the skid behind the last sample of the previous symbol. Both are queued
+  // at once only when the first sample at the head is also the last of its symbol.
+  assign first_queued = {1'b0, head_valid & !dropping & !receiving} + {1'b0, skid_valid & head_last};
+
   assign store       = take & !dropping;
   assign position    = start ? 13'd0 : count;
   assign target_slot = start ? free_slot : slot;
