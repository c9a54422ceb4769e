// Equalizer and carrier output testbench

module tb_equalizer;

  logic              clk = 1'b0;
  logic              rst = 1'b1;
  logic              port_clear = 1'b0;
  logic              start = 1'b0;
  logic              done;
  logic              final_pass;
  logic [1:0]        constellation;
  logic [12:0]       first;
  logic [12:0]       last;
  logic [7:0]        wb_ce;
  logic [7:0]        wb_we;
  logic [7:0][7:0]   wb_addr;
  logic [7:0][127:0] wb_wdata;
  logic [7:0][127:0] wb_rdata;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;
  logic [3:0]        rs_ce;
  logic [3:0]        rs_we;
  logic [3:0][10:0]  rs_addr;
  logic [3:0][38:0]  rs_wdata;
  logic [3:0][38:0]  rs_rdata;
  logic              eo_valid;
  logic [47:0]       eo_data;
  logic              eo_last;
  logic              eo_ready;
  logic              port_ready;
  logic              car_valid;
  logic [47:0]       car_data;
  logic              car_last;
  logic              car_ready = 1'b1;
  logic              sym_done;
  logic              direct_ready = 1'b1;

  logic [31:0]  params [4];
  logic [127:0] b_image [2048];
  logic [127:0] a_image [2048];
  logic [127:0] a_expected [2048];
  logic [38:0]  resp_image [8192];
  logic [48:0]  car_expected [8192];
  logic [48:0]  car_seen [$];

  string dir;
  int    cut = 0;
  int    cut_errors = 0;
  int    stall = 0;
  int    through_port = 1;
  int    errors = 0;
  int    bus_errors = 0;
  int    hold_errors = 0;
  int    cycles = 0;
  int    done_count = 0;
  int    sym_count = 0;
  int    a_writes = 0;
  int    carriers;

  icic_equalizer dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start         (start),
    .done          (done),
    .final_pass    (final_pass),
    .constellation (constellation),
    .first         (first),
    .last          (last),
    .wb_ce         (wb_ce),
    .wb_we         (wb_we),
    .wb_addr       (wb_addr),
    .wb_wdata      (wb_wdata),
    .wb_rdata      (wb_rdata),
    .wa_ce         (wa_ce),
    .wa_we         (wa_we),
    .wa_addr       (wa_addr),
    .wa_wdata      (wa_wdata),
    .rs_ce         (rs_ce),
    .rs_we         (rs_we),
    .rs_addr       (rs_addr),
    .rs_wdata      (rs_wdata),
    .rs_rdata      (rs_rdata),
    .eo_valid      (eo_valid),
    .eo_data       (eo_data),
    .eo_last       (eo_last),
    .eo_ready      (eo_ready)
  );

  icic_car_out u_car_out (
    .clk        (clk),
    .rst        (rst),
    .port_clear (port_clear),
    .scan_en    (1'b0),
    .eo_valid   (eo_valid && through_port != 0),
    .eo_data    (eo_data),
    .eo_last    (eo_last),
    .eo_ready   (port_ready),
    .car_valid  (car_valid),
    .car_data   (car_data),
    .car_last   (car_last),
    .car_ready  (car_ready),
    .sym_done   (sym_done)
  );

  assign eo_ready = through_port != 0 ? port_ready : direct_ready;

  always #5 clk = ~clk;

  // serve B and the response macros, noise after idle cycles
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (wb_ce[b] && !wb_we[b]) begin
        wb_rdata[b] <= b_image[{wb_addr[b], 3'(b)}];
      end else begin
        wb_rdata[b] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (rs_ce[m] && !rs_we[m]) begin
        rs_rdata[m] <= resp_image[{rs_addr[m], 2'(m)}];
      end else begin
        rs_rdata[m] <= {$urandom, $urandom};
      end
    end
  end

  // write A, check the idle buses and draw the back-pressure
  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (done) begin
      done_count <= done_count + 1;
    end
    if (sym_done) begin
      sym_count <= sym_count + 1;
    end
    for (int b = 0; b < 8; b++) begin
      if (wa_ce[b] && wa_we[b]) begin
        a_image[{wa_addr[b], 3'(b)}] <= wa_wdata[b];
        a_writes <= a_writes + 1;
      end
      if (!wa_ce[b] && (wa_we[b] || wa_addr[b] != '0 || wa_wdata[b] != '0)) begin
        bus_errors <= bus_errors + 1;
      end
      if (wb_we[b] || wb_wdata[b] != '0 || (!wb_ce[b] && wb_addr[b] != '0)) begin
        bus_errors <= bus_errors + 1;
      end
    end
    for (int m = 0; m < 4; m++) begin
      if (rs_we[m] || rs_wdata[m] != '0 || (!rs_ce[m] && rs_addr[m] != '0)) begin
        bus_errors <= bus_errors + 1;
      end
    end
    direct_ready <= $urandom_range(99) >= stall;
    car_ready <= $urandom_range(99) >= stall;
  end

  // check that car_valid is low from the cycle after the port clear to the reset's end
  logic        clear_seen = 1'b0;

  always_ff @(posedge clk) begin
    clear_seen <= port_clear || rst;
    if (clear_seen && car_valid) begin
      cut_errors <= cut_errors + 1;
    end
  end

  // collect the carrier stream and check that held words stay put
  logic        eo_held;
  logic [48:0] eo_before;
  logic        car_held;
  logic [48:0] car_before;

  always_ff @(posedge clk) begin
    eo_held <= eo_valid && !eo_ready;
    eo_before <= {eo_last, eo_data};
    car_held <= car_valid && !car_ready;
    car_before <= {car_last, car_data};
    if (eo_held && (!eo_valid || {eo_last, eo_data} != eo_before)) begin
      hold_errors <= hold_errors + 1;
    end
    if (car_held && (!car_valid || {car_last, car_data} != car_before)) begin
      hold_errors <= hold_errors + 1;
    end
    if (through_port != 0 && car_valid && car_ready) begin
      car_seen.push_back({car_last, car_data});
    end
    if (through_port == 0 && eo_valid && eo_ready) begin
      car_seen.push_back({eo_last, eo_data});
    end
  end

  function automatic logic exists(input string name);
    int fd;
    fd = $fopen({dir, "/", name}, "r");
    if (fd == 0) begin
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
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("port=%d", through_port));
    void'($value$plusargs("cut=%d", cut));
    foreach (a_image[w]) begin
      a_image[w] = '0;
    end
    if (!exists("params.hex") || !exists("b_in.hex") || !exists("resp.hex")) begin
      $display("missing vector files in %s", dir);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/b_in.hex"}, b_image);
    $readmemh({dir, "/resp.hex"}, resp_image);
    if (exists("a_in.hex")) begin
      $readmemh({dir, "/a_in.hex"}, a_image);
    end
    final_pass = params[0][0];
    constellation = params[1][1:0];
    first = params[2][12:0];
    last = params[3][12:0];
    if (final_pass ? !exists("car.hex") : !exists("a_out.hex")) begin
      $display("missing expected results in %s", dir);
      $display("BENCH FAIL");
      $finish;
    end
    if (exists("a_out.hex")) begin
      $readmemh({dir, "/a_out.hex"}, a_expected);
    end else begin
      a_expected = a_image;
    end
    carriers = final_pass ? int'(last) - int'(first) + 1 : 0;
    if (final_pass) begin
      $readmemh({dir, "/car.hex"}, car_expected, 0, carriers - 1);
    end
    $display("equalizer set %s: %s pass, constellation %0d, carriers %0d..%0d, %0d%% stalls %s",
             dir, final_pass ? "output" : "iteration", constellation, first, last, stall,
             through_port != 0 ? "at the port" : "at the equalizer");

    // reset, then run one pass
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // Cut a pass short as the reset block does: the port clear first, the core
    // reset a cycle later, and on release the port clear first again.
    if (cut > carriers / 2) begin
      cut = carriers / 3;
    end
    if (cut > 0) begin
      $display("  cutting the first pass after %0d cycles", cut);
      start <= 1'b1;
      @(posedge clk);
      start <= 1'b0;
      repeat (cut) @(posedge clk);
      port_clear <= 1'b1;
      @(posedge clk);
      rst <= 1'b1;
      repeat (4) @(posedge clk);
      port_clear <= 1'b0;
      @(posedge clk);
      rst <= 1'b0;
      repeat (30) begin
        @(posedge clk);
        if (car_valid || eo_valid || wb_ce != '0 || rs_ce != '0 || wa_ce != '0) begin
          cut_errors <= cut_errors + 1;
        end
      end
      $display("  %0d carriers out before the cut", car_seen.size());
      for (int i = 0; i < car_seen.size(); i++) begin
        if (car_seen[i] !== car_expected[i] || car_seen[i][48]) begin
          cut_errors <= cut_errors + 1;
        end
      end
      if (car_seen.size() == 0 || done_count != 0 || sym_count != 0) begin
        cut_errors <= cut_errors + 1;
      end
      car_seen.delete();
    end
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    start_cycle = cycles;
    while (!done && cycles - start_cycle < 200000) begin
      @(posedge clk);
    end
    run_cycles = cycles - start_cycle;
    repeat (20) @(posedge clk);
    while (car_valid) begin
      @(posedge clk);
    end
    if (run_cycles >= 200000) begin
      $display("  no done after %0d cycles", run_cycles);
      errors++;
    end

    // compare A
    mismatches = 0;
    for (int w = 0; w < 2048; w++) begin
      if (a_image[w] !== a_expected[w]) begin
        if (mismatches < 6) begin
          $display("  A word %0d: got %032h expected %032h", w, a_image[w], a_expected[w]);
        end
        mismatches++;
      end
    end
    $display("  A: %0d of 2048 words differ, %0d writes, %0d cycles", mismatches, a_writes, run_cycles);
    errors += mismatches;

    // compare the carriers
    if (final_pass) begin
      mismatches = 0;
      if (car_seen.size() != carriers) begin
        $display("  %0d carriers out, %0d expected", car_seen.size(), carriers);
        errors++;
      end
      for (int i = 0; i < carriers && i < car_seen.size(); i++) begin
        if (car_seen[i] !== car_expected[i]) begin
          if (mismatches < 6) begin
            $display("  carrier %0d: got %013h expected %013h", int'(first) + i, car_seen[i], car_expected[i]);
          end
          mismatches++;
        end
      end
      $display("  carriers: %0d of %0d differ", mismatches, carriers);
      errors += mismatches;
      if (through_port != 0 && sym_count != 1) begin
        $display("  symbol pulse seen %0d times", sym_count);
        errors++;
      end
    end else if (car_seen.size() != 0) begin
      $display("  %0d carriers out of an iteration pass", car_seen.size());
      errors++;
    end

    if (done_count != 1) begin
      $display("done pulsed %0d cycles for one pass", done_count);
      errors++;
    end
    if (bus_errors != 0) begin
      $display("%0d nonzero idle or write fields on the buses", bus_errors);
      errors++;
    end
    if (cut_errors != 0) begin
      $display("%0d faults around the cut", cut_errors);
      errors++;
    end
    if (hold_errors != 0) begin
      $display("%0d held words changed", hold_errors);
      errors++;
    end
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
