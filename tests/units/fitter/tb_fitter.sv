// Fitter unit testbench

module tb_fitter;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              start = 1'b0;
  logic              done;
  logic [13:0]       period;
  logic              cf_sel;
  logic              pr_en;
  logic [7:0]        pr_addr;
  logic [44:0]       pr_prev;
  logic [44:0]       pr_cur;
  logic [44:0]       pr_next;
  logic [8:0]        len_prev;
  logic [8:0]        len_cur;
  logic [8:0]        len_next;
  logic [1:0]        cf_ce;
  logic [1:0]        cf_we;
  logic [1:0][7:0]   cf_addr;
  logic [1:0][127:0] cf_wdata;

  logic [31:0]  params [4];
  logic [44:0]  path_prev [256];
  logic [44:0]  path_cur [256];
  logic [44:0]  path_next [256];
  logic [127:0] expected [256];
  logic [127:0] coef [2][256];

  string dir;
  int    errors = 0;
  int    bus_errors = 0;
  int    cycles = 0;
  int    done_count = 0;
  int    run_cycles;

  icic_fitter dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (start),
    .done     (done),
    .period   (period),
    .cf_sel   (cf_sel),
    .pr_en    (pr_en),
    .pr_addr  (pr_addr),
    .pr_prev  (pr_prev),
    .pr_cur   (pr_cur),
    .pr_next  (pr_next),
    .len_prev (len_prev),
    .len_cur  (len_cur),
    .len_next (len_next),
    .cf_ce    (cf_ce),
    .cf_we    (cf_we),
    .cf_addr  (cf_addr),
    .cf_wdata (cf_wdata)
  );

  always #5 clk = ~clk;

  // serve the path lists a cycle after pr_en, noise otherwise
  always_ff @(posedge clk) begin
    if (pr_en) begin
      pr_prev <= path_prev[pr_addr];
      pr_cur <= path_cur[pr_addr];
      pr_next <= path_next[pr_addr];
    end else begin
      pr_prev <= {$urandom, $urandom};
      pr_cur <= {$urandom, $urandom};
      pr_next <= {$urandom, $urandom};
    end
  end

  // write the coefficient macros and check the idle buses
  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (done) begin
      done_count <= done_count + 1;
    end
    if (!pr_en && pr_addr != '0) begin
      bus_errors <= bus_errors + 1;
    end
    for (int s = 0; s < 2; s++) begin
      if (cf_ce[s] && cf_we[s]) begin
        coef[s][cf_addr[s]] <= cf_wdata[s];
      end
      if (cf_ce[s] && !cf_we[s]) begin
        bus_errors <= bus_errors + 1;
      end
      if (!cf_ce[s] && (cf_we[s] || cf_addr[s] != '0 || cf_wdata[s] != '0)) begin
        bus_errors <= bus_errors + 1;
      end
    end
  end

  task automatic load(input string name, output logic ok);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    ok = fd != 0;
    if (fd != 0) begin
      $fclose(fd);
    end else begin
      $display("missing vector file %s/%s", dir, name);
    end
  endtask

  task automatic run_fit(input logic select);
    int start_cycle;
    cf_sel <= select;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 256; i++) begin
        coef[s][i] = '0;
      end
    end
    @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycles;
    cf_sel <= ~select;
    while (!done && cycles - start_cycle < 4000) begin
      @(posedge clk);
    end
    run_cycles = cycles - start_cycle;
    repeat (3) @(posedge clk);
  endtask

  task automatic compare(input logic select);
    int mismatches = 0;
    for (int i = 0; i < 256; i++) begin
      if (coef[select][i] !== expected[i]) begin
        if (mismatches < 8) begin
          $display("  entry %0d: got %032h expected %032h", i, coef[select][i], expected[i]);
        end
        mismatches++;
      end
      if (coef[!select][i] !== '0) begin
        mismatches++;
      end
    end
    $display("  coef[%0d]: %0d of 256 entries differ, %0d cycles", select, mismatches, run_cycles);
    errors += mismatches;
  endtask

  initial begin
    logic ok;
    logic all_ok;
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("no +dir given");
      $display("BENCH FAIL");
      $finish;
    end
    all_ok = 1'b1;
    load("params.hex", ok);
    all_ok &= ok;
    load("path_prev.hex", ok);
    all_ok &= ok;
    load("path_cur.hex", ok);
    all_ok &= ok;
    load("path_next.hex", ok);
    all_ok &= ok;
    load("coef.hex", ok);
    all_ok &= ok;
    if (!all_ok) begin
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/path_prev.hex"}, path_prev);
    $readmemh({dir, "/path_cur.hex"}, path_cur);
    $readmemh({dir, "/path_next.hex"}, path_next);
    $readmemh({dir, "/coef.hex"}, expected);
    period = params[0][13:0];
    len_prev = params[1][8:0];
    len_cur = params[2][8:0];
    len_next = params[3][8:0];
    $display("fitter set %s: period %0d, lengths %0d %0d %0d", dir, period, len_prev, len_cur, len_next);

    // reset, then fit into each macro in turn
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    for (int select = 0; select < 2; select++) begin
      $display("fit into coef[%0d]", select);
      run_fit(select[0]);
      if (run_cycles >= 4000) begin
        $display("  no done after %0d cycles", run_cycles);
        errors++;
      end
      compare(select[0]);
    end

    if (done_count != 2) begin
      $display("done pulsed %0d cycles for 2 fits", done_count);
      errors++;
    end
    if (bus_errors != 0) begin
      $display("%0d cycles with a nonzero idle bus", bus_errors);
      errors++;
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
