--- a/tests/units/flush/run.sh
+++ b/tests/units/flush/run.sh
@@ -0,0 +1,20 @@
+#!/bin/sh
+# Flush unit testbench
+set -e
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+build=$(realpath -m "${BUILD_DIR:-$root/build/units/flush}")
+cd "$root"
+
+# sample and path inputs with their memories, against flushes behind queued first samples
+MAKEFLAGS=-j2 tools/sim_unit.sh tb_flush "$build" \
+  rtl/icic_pkg.sv \
+  rtl/lib/icic_clock_gate.sv \
+  tb/models/ICGx1_ASAP7_75t_R.sv \
+  tb/models/fakeram7_2048x39.sv \
+  tb/models/fakeram_256x64.sv \
+  rtl/mem/icic_mem_2048x39.sv \
+  rtl/mem/icic_mem_256x64.sv \
+  rtl/icic_sample_in.sv \
+  rtl/icic_path_in.sv \
+  tests/units/flush/tb_flush.sv \
+  "$@"
--- a/tests/units/flush/tb_flush.sv
+++ b/tests/units/flush/tb_flush.sv
@@ -0,0 +1,239 @@
+// Flush behind queued first samples
+
+module tb_flush;
+
+  logic             clk = 1'b0;
+  logic             rst;
+  logic             port_clear;
+  logic             smp_valid;
+  logic             smp_last;
+  logic             smp_ready;
+  logic [1:0]       smp_symbol;
+  logic             pth_valid;
+  logic             pth_last;
+  logic             pth_ready;
+  logic [1:0]       pth_symbol;
+  logic             list_pending;
+  logic             symbol_begin;
+  logic             symbol_drop;
+  logic [1:0]       symbol_tag;
+  logic [1:0]       first_queued;
+  logic             flush_taken;
+  logic             complete_valid;
+  logic [1:0]       complete_slot;
+  logic [1:0]       complete_tag;
+  logic             fit_ready;
+  logic             ev_overflow;
+  logic             ev_overrun;
+  logic             ev_framing;
+  logic [3:0][23:0] sr_data;
+  logic [44:0]      pr_prev;
+  logic [44:0]      pr_cur;
+  logic [44:0]      pr_next;
+  logic [8:0]       len_prev;
+  logic [8:0]       len_cur;
+  logic [8:0]       len_next;
+  int               failures = 0;
+
+  always #357 clk = ~clk;
+
+  icic_sample_in u_sample_in (
+    .clk            (clk),
+    .rst            (rst),
+    .port_clear     (port_clear),
+    .scan_en        (1'b0),
+    .smp_valid      (smp_valid),
+    .smp_data       (24'd1),
+    .smp_symbol     (smp_symbol),
+    .smp_last       (smp_last),
+    .smp_ready      (smp_ready),
+    .list_pending   (list_pending),
+    .symbol_begin   (symbol_begin),
+    .symbol_drop    (symbol_drop),
+    .symbol_tag     (symbol_tag),
+    .first_queued   (first_queued),
+    .complete_valid (complete_valid),
+    .complete_slot  (complete_slot),
+    .complete_tag   (complete_tag),
+    .complete_take  (1'b0),
+    .release_valid  (1'b0),
+    .release_slot   (2'd0),
+    .sr_en          (1'b0),
+    .sr_slot        (2'd0),
+    .sr_quad        (11'd0),
+    .sr_data        (sr_data),
+    .ev_overrun     (ev_overrun),
+    .ev_framing     (ev_framing)
+  );
+
+  icic_path_in u_path_in (
+    .clk          (clk),
+    .rst          (rst),
+    .port_clear   (port_clear),
+    .scan_en      (1'b0),
+    .pth_valid    (pth_valid),
+    .pth_data     (45'h1000_0000_0001),
+    .pth_symbol   (pth_symbol),
+    .pth_last     (pth_last),
+    .pth_ready    (pth_ready),
+    .symbol_begin (symbol_begin),
+    .symbol_drop  (symbol_drop),
+    .symbol_tag   (symbol_tag),
+    .list_pending (list_pending),
+    .flush_taken  (flush_taken),
+    .first_queued (first_queued),
+    .fit_ready    (fit_ready),
+    .fit_load     (1'b0),
+    .fit_release  (1'b0),
+    .pr_en        (1'b0),
+    .pr_addr      (8'd0),
+    .pr_prev      (pr_prev),
+    .pr_cur       (pr_cur),
+    .pr_next      (pr_next),
+    .len_prev     (len_prev),
+    .len_cur      (len_cur),
+    .len_next     (len_next),
+    .ev_overflow  (ev_overflow)
+  );
+
+  // reset the two inputs as the core reset does
+  task automatic core_reset();
+    rst = 1'b1;
+    port_clear = 1'b1;
+    smp_valid = 1'b0;
+    pth_valid = 1'b0;
+    flush_taken = 1'b0;
+    smp_last = 1'b0;
+    pth_last = 1'b0;
+    smp_symbol = 2'd0;
+    pth_symbol = 2'd0;
+    repeat (4) @(negedge clk);
+    port_clear = 1'b0;
+    @(negedge clk);
+    rst = 1'b0;
+    repeat (3) @(negedge clk);
+  endtask
+
+  // offer one sample until it is transferred
+  task automatic send_sample(input logic [1:0] tag, input logic last);
+    smp_valid = 1'b1;
+    smp_symbol = tag;
+    smp_last = last;
+    @(posedge clk);
+    while (!smp_ready) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    smp_valid = 1'b0;
+    smp_last = 1'b0;
+  endtask
+
+  task automatic send_symbol(input logic [1:0] tag);
+    for (int i = 0; i < 8192; i++) begin
+      send_sample(tag, i == 8191);
+    end
+  endtask
+
+  // offer a list of one entry until it is transferred
+  task automatic send_list(input logic [1:0] tag);
+    pth_valid = 1'b1;
+    pth_symbol = tag;
+    pth_last = 1'b1;
+    @(posedge clk);
+    while (!pth_ready) begin
+      @(posedge clk);
+    end
+    @(negedge clk);
+    pth_valid = 1'b0;
+    pth_last = 1'b0;
+  endtask
+
+  task automatic flush_pulse();
+    flush_taken = 1'b1;
+    @(negedge clk);
+    flush_taken = 1'b0;
+  endtask
+
+  // The three path memories take lists -1, 0 and the next in this order, so the boundary bits read as
+  // {next, list 0, list -1}.
+  task automatic check(input string name, input logic [2:0] boundary);
+    repeat (4) @(negedge clk);
+    if (u_path_in.macro_boundary !== boundary || u_path_in.flush_pending !== 1'b0 ||
+        u_path_in.flush_wait !== 2'd0) begin
+      $display("FAIL %s: boundaries %b, expected %b, flush pending %b, flush wait %0d", name,
+               u_path_in.macro_boundary, boundary, u_path_in.flush_pending, u_path_in.flush_wait);
+      failures++;
+    end else begin
+      $display("pass %s: boundaries %b", name, boundary);
+    end
+  endtask
+
+  initial begin
+    // first sample of symbol 1 waits for list 0, so the stream ends after symbol 1
+    $display("case: first sample queued behind an open list");
+    core_reset();
+    send_symbol(2'd0);
+    send_sample(2'd1, 1'b0);
+    repeat (3) @(negedge clk);
+    flush_pulse();
+    repeat (3) @(negedge clk);
+    send_list(2'd0);
+    repeat (6) @(negedge clk);
+    send_list(2'd1);
+    check("first sample queued behind an open list", 3'b101);
+
+    // a one-sample symbol 1 waits, and the first sample of symbol 2 comes after the flush
+    $display("case: one-sample symbol queued, next first sample after the flush");
+    core_reset();
+    send_symbol(2'd0);
+    send_sample(2'd1, 1'b1);
+    repeat (3) @(negedge clk);
+    flush_pulse();
+    repeat (3) @(negedge clk);
+    send_sample(2'd2, 1'b0);
+    send_list(2'd0);
+    repeat (6) @(negedge clk);
+    send_list(2'd2);
+    check("one-sample symbol queued, next first sample after the flush", 3'b011);
+
+    // the one-sample tail of a cut symbol after a reset, and a flush on the edge of the next first sample
+    $display("case: flush on the transfer edge of a first sample");
+    core_reset();
+    smp_valid = 1'b1;
+    smp_symbol = 2'd3;
+    smp_last = 1'b1;
+    @(negedge clk);
+    smp_symbol = 2'd0;
+    smp_last = 1'b0;
+    flush_taken = 1'b1;
+    @(negedge clk);
+    flush_taken = 1'b0;
+    repeat (2) @(negedge clk);
+    smp_valid = 1'b0;
+    send_list(2'd0);
+    check("flush on the transfer edge of a first sample", 3'b001);
+
+    // a one-sample symbol 1 and the first sample of symbol 2 both queued, so the stream ends after symbol 2
+    $display("case: two first samples queued");
+    core_reset();
+    send_symbol(2'd0);
+    send_sample(2'd1, 1'b1);
+    send_sample(2'd2, 1'b0);
+    repeat (3) @(negedge clk);
+    flush_pulse();
+    repeat (3) @(negedge clk);
+    send_list(2'd0);
+    repeat (6) @(negedge clk);
+    send_list(2'd2);
+    check("two first samples queued", 3'b111);
+
+    if (failures == 0) begin
+      $display("BENCH PASS flush: 4 cases");
+    end else begin
+      $display("BENCH FAIL flush: %0d of 4 cases", failures);
+      $error("flush unit bench failed");
+    end
+    $finish;
+  end
+
+endmodule
