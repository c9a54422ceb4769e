// SRAM wrapper unit testbench

`timescale 1ps / 1ps

module tb_mem;

  logic         clk = 1'b0;
  logic         test_enable;
  logic         ce;
  logic         we;
  logic [10:0]  addr;
  logic [127:0] wdata;
  logic [38:0]  rdata_smp;
  logic [127:0] rdata_work;
  logic [63:0]  rdata_path;
  int           errors;
  int           checks;
  int           edges;

  always #357 clk = ~clk;

  icic_mem_2048x39 u_smp (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata[38:0]),
    .rdata       (rdata_smp)
  );

  icic_mem_256x128 u_work (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr[7:0]),
    .wdata       (wdata),
    .rdata       (rdata_work)
  );

  icic_mem_256x64 u_path (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce),
    .we          (we),
    .addr        (addr[7:0]),
    .wdata       (wdata[63:0]),
    .rdata       (rdata_path)
  );

  // count the clock edges that reach each macro
  always @(posedge u_smp.macro_clk) begin
    edges++;
  end

  always @(posedge u_work.macro_clk) begin
    edges++;
  end

  always @(posedge u_path.macro_clk) begin
    edges++;
  end

  function automatic logic [127:0] word_of(int index);
    return {4{32'h5a00_0000 + 32'(index * 32'h0001_0203)}};
  endfunction

  // drive one access, changing inputs away from the rising edge as a register would
  task automatic access(input logic enable, input logic write, input int index);
    @(negedge clk);
    ce = enable;
    we = write;
    addr = 11'(index);
    wdata = word_of(index);
  endtask

  // compare every wrapper's read data with one word
  task automatic expect_word(input logic [127:0] word, input string what);
    checks++;
    if (rdata_smp !== word[38:0] || rdata_work !== word || rdata_path !== word[63:0]) begin
      errors++;
      $display("mismatch %s: smp %h work %h path %h, expected %h", what, rdata_smp, rdata_work, rdata_path, word);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    test_enable = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;

    // write words 0 to 7
    for (int index = 0; index < 8; index++) begin
      access(1'b1, 1'b1, index);
    end
    access(1'b0, 1'b0, 0);
    $display("wrote 8 words");

    // read word 3, then stop the clock for 20 cycles and require the word to hold
    access(1'b1, 1'b0, 3);
    access(1'b0, 1'b0, 5);
    expect_word(word_of(3), "in the cycle after the read");
    for (int cycle = 0; cycle < 20; cycle++) begin
      @(negedge clk);
      expect_word(word_of(3), $sformatf("%0d idle cycles after the read", cycle + 1));
    end
    $display("read data held over 20 idle cycles");

    // read in the first cycle after the gate opens, then back to back
    access(1'b1, 1'b0, 6);
    access(1'b1, 1'b0, 1);
    expect_word(word_of(6), "first read after the gate opens");
    access(1'b0, 1'b0, 0);
    expect_word(word_of(1), "back-to-back read");
    @(negedge clk);
    expect_word(word_of(1), "idle after back-to-back reads");

    // a write while stopped data is held returns the old word, as the macro reads old data
    access(1'b1, 1'b1, 1);
    access(1'b0, 1'b0, 0);
    expect_word(word_of(1), "read of the old word during a write");
    $display("reads after the gate opens pass");

    // with the test enable high the gate stays open, so idle edges reach the macros again
    test_enable = 1'b1;
    access(1'b0, 1'b0, 0);
    edges = 0;
    repeat (10) @(negedge clk);
    checks++;
    if (edges != 30) begin
      errors++;
      $display("mismatch: %0d macro clock edges in 10 idle cycles of three macros with the test enable high", edges);
    end
    test_enable = 1'b0;
    @(negedge clk);
    edges = 0;
    repeat (10) @(negedge clk);
    checks++;
    if (edges != 0) begin
      errors++;
      $display("mismatch: %0d macro clock edges in 10 idle cycles with the test enable low", edges);
    end
    $display("test enable opens the gate, and idle cycles give no macro clock edge");

    if (errors == 0) begin
      $display("BENCH PASS: %0d checks", checks);
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

endmodule
