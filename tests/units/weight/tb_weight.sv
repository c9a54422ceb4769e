// Weight unit testbench

module tb_weight;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              start = 1'b0;
  logic              done;
  logic [7:0]        wb_ce;
  logic [7:0]        wb_we;
  logic [7:0][7:0]   wb_addr;
  logic [7:0][127:0] wb_wdata;
  logic [7:0][127:0] wb_rdata;
  logic [3:0]        rs_ce;
  logic [3:0]        rs_we;
  logic [3:0][10:0]  rs_addr;
  logic [3:0][38:0]  rs_wdata;

  logic [127:0] b_image [2048];
  logic [38:0]  expected [8192];
  logic [38:0]  resp [4][2048];
  int           writes [8192];

  string dir;
  int    errors = 0;
  int    bus_errors = 0;
  int    cycles = 0;
  int    done_count = 0;

  icic_weight dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (start),
    .done     (done),
    .wb_ce    (wb_ce),
    .wb_we    (wb_we),
    .wb_addr  (wb_addr),
    .wb_wdata (wb_wdata),
    .wb_rdata (wb_rdata),
    .rs_ce    (rs_ce),
    .rs_we    (rs_we),
    .rs_addr  (rs_addr),
    .rs_wdata (rs_wdata)
  );

  always #5 clk = ~clk;

  // serve the eight banks of B, noise after idle cycles
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (wb_ce[b] && !wb_we[b]) begin
        wb_rdata[b] <= b_image[{wb_addr[b], 3'(b)}];
      end else begin
        wb_rdata[b] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // write the response macros and check the idle buses
  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (done) begin
      done_count <= done_count + 1;
    end
    for (int b = 0; b < 8; b++) begin
      if (wb_we[b] || wb_wdata[b] != '0 || (!wb_ce[b] && wb_addr[b] != '0)) begin
        bus_errors <= bus_errors + 1;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (rs_ce[m] && rs_we[m]) begin
        resp[m][rs_addr[m]] <= rs_wdata[m];
        writes[{rs_addr[m], 2'(m)}] <= writes[{rs_addr[m], 2'(m)}] + 1;
      end
      if (rs_ce[m] != rs_we[m] || (!rs_ce[m] && (rs_addr[m] != '0 || rs_wdata[m] != '0))) begin
        bus_errors <= bus_errors + 1;
      end
    end
  end

  function automatic logic exists(input string name);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) begin
      $display("missing vector file %s/%s", dir, name);
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  initial begin
    int start_cycle;
    int run_cycles;
    int mismatches;
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("no +dir given");
      $display("BENCH FAIL");
      $finish;
    end
    if (!exists("b_in.hex") || !exists("resp.hex")) begin
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({dir, "/b_in.hex"}, b_image);
    $readmemh({dir, "/resp.hex"}, expected);
    for (int k = 0; k < 8192; k++) begin
      resp[k % 4][k / 4] = 39'h5a5a5a5a5a;
      writes[k] = 0;
    end
    $display("weight set %s", dir);

    // reset, then walk B once
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycles;
    while (!done && cycles - start_cycle < 20000) begin
      @(posedge clk);
    end
    run_cycles = cycles - start_cycle;
    repeat (3) @(posedge clk);
    if (run_cycles >= 20000) begin
      $display("  no done after %0d cycles", run_cycles);
      errors++;
    end

    // compare every carrier's response word
    mismatches = 0;
    for (int k = 0; k < 8192; k++) begin
      if (resp[k % 4][k / 4] !== expected[k] || writes[k] != 1) begin
        if (mismatches < 8) begin
          $display("  carrier %0d: got %010h expected %010h, written %0d times", k, resp[k % 4][k / 4],
                   expected[k], writes[k]);
        end
        mismatches++;
      end
    end
    $display("  resp: %0d of 8192 carriers differ, %0d cycles", mismatches, run_cycles);
    errors += mismatches;
    if (done_count != 1) begin
      $display("done pulsed %0d cycles for one pass", done_count);
      errors++;
    end
    if (bus_errors != 0) begin
      $display("%0d nonzero idle or write fields on the buses", bus_errors);
      errors++;
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
