// Top-level integration smoke test

`timescale 1ps / 1ps

module icic_top_tb;

  localparam int CORE_PERIOD = 714;
  localparam int FAB_PERIOD  = 2857;
  localparam int MAX_SAMPLES = 4 * 8192 + 256;
  localparam int MAX_ENTRIES = 4 * 256;
  localparam int MAX_CARRIERS = 4 * 8192;

  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_CONFIG    = 12'h004;
  localparam logic [11:0] REG_CARRIERS  = 12'h008;
  localparam logic [11:0] REG_PERIOD    = 12'h00C;
  localparam logic [11:0] REG_COMMAND   = 12'h010;
  localparam logic [11:0] REG_STATUS    = 12'h014;
  localparam logic [11:0] REG_EVENTS    = 12'h018;
  localparam logic [11:0] REG_SYMBOLS   = 12'h020;

  logic        ck_core = 1'b0;
  logic        ck_fab = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n = 1'b0;
  logic        smp_valid;
  logic [23:0] smp_data;
  logic [1:0]  smp_symbol;
  logic        smp_last;
  logic        smp_ready;
  logic        pth_valid;
  logic [44:0] pth_data;
  logic [1:0]  pth_symbol;
  logic        pth_last;
  logic        pth_ready;
  logic        car_valid;
  logic [47:0] car_data;
  logic        car_last;
  logic        car_ready = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  // case data
  logic [31:0] sample_words [MAX_SAMPLES];
  logic [51:0] path_words [MAX_ENTRIES];
  logic [51:0] expected_words [MAX_CARRIERS];
  int          sample_count;
  int          entry_count;
  int          carrier_count;

  string       case_dir;
  string       test_name;
  int          constellation;
  int          iterations;
  int          timeout_cycles;
  bit          stalls;

  // stream state
  bit          feeding = 1'b0;
  int          sample_index = 0;
  int          entry_index = 0;
  int          carrier_index = 0;
  int          symbol_count = 0;
  int          symbols_total = 0;
  int          errors = 0;
  int          cycle = 0;
  bit          sample_hold = 1'b0;
  bit          entry_hold = 1'b0;
  bit          watching = 1'b0;
  realtime     core_edge_time;

  icic dut (
    .ck_core       (ck_core),
    .ck_fab        (ck_fab),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .smp_valid     (smp_valid),
    .smp_data      (smp_data),
    .smp_symbol    (smp_symbol),
    .smp_last      (smp_last),
    .smp_ready     (smp_ready),
    .pth_valid     (pth_valid),
    .pth_data      (pth_data),
    .pth_symbol    (pth_symbol),
    .pth_last      (pth_last),
    .pth_ready     (pth_ready),
    .car_valid     (car_valid),
    .car_data      (car_data),
    .car_last      (car_last),
    .car_ready     (car_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // run both clocks
  always #(CORE_PERIOD / 2) ck_core = ~ck_core;

  initial begin
    #(FAB_PERIOD / 3);
    forever begin
      #(FAB_PERIOD / 2) ck_fab = ~ck_fab;
      #(FAB_PERIOD - FAB_PERIOD / 2) ck_fab = ~ck_fab;
    end
  end

  // drive the sample and path sources from the case files
  assign smp_valid  = feeding && sample_index < sample_count && !sample_hold;
  assign smp_data   = sample_words[sample_index % MAX_SAMPLES][23:0];
  assign smp_last   = sample_words[sample_index % MAX_SAMPLES][24];
  assign smp_symbol = sample_words[sample_index % MAX_SAMPLES][26:25];
  assign pth_valid  = feeding && entry_index < entry_count && !entry_hold;
  assign pth_data   = path_words[entry_index % MAX_ENTRIES][44:0];
  assign pth_last   = path_words[entry_index % MAX_ENTRIES][45];
  assign pth_symbol = path_words[entry_index % MAX_ENTRIES][47:46];

  always @(posedge ck_core) begin
    cycle <= cycle + 1;
    core_edge_time = $realtime;
    if (smp_valid && smp_ready) begin
      sample_index <= sample_index + 1;
    end
    if (pth_valid && pth_ready) begin
      entry_index <= entry_index + 1;
    end
    sample_hold <= stalls && ($urandom % 4 == 0);
    entry_hold  <= stalls && ($urandom % 3 == 0);
    car_ready   <= !stalls || ($urandom % 3 != 0);
  end

  // compare the carriers
  always @(posedge ck_core) begin
    if (car_valid && car_ready) begin
      if (carrier_index >= carrier_count) begin
        $display("ERROR cycle %0d: carrier %0d beyond the %0d expected", cycle, carrier_index, carrier_count);
        errors <= errors + 1;
      end else if ({car_last, car_data} != expected_words[carrier_index][48:0]) begin
        if (errors < 10) begin
          $display("ERROR cycle %0d: carrier %0d is %013x, expected %013x", cycle, carrier_index,
                   {car_last, car_data}, expected_words[carrier_index][48:0]);
        end
        errors <= errors + 1;
      end
      carrier_index <= carrier_index + 1;
      if (car_last) begin
        $display("cycle %0d: symbol %0d out, %0d carriers compared", cycle, symbol_count, carrier_index + 1);
        symbol_count <= symbol_count + 1;
        symbols_total <= symbols_total + 1;
      end
    end
  end

  // check the port handshakes against the core reset
  always @(smp_ready or pth_ready or car_valid) begin
    if (watching && $realtime != core_edge_time) begin
      $display("ERROR: a ready or valid output moved at %0t, off a ck_core edge", $realtime);
      errors = errors + 1;
    end
  end

  always @(posedge ck_core) begin
    if (watching && dut.core_rst && (smp_ready || pth_ready || car_valid)) begin
      $display("ERROR cycle %0d: ready or valid high while the core logic is in reset", cycle);
      errors <= errors + 1;
    end
  end

  // Count the edges of each core unit's gated clock in a window where the block stands idle. The
  // gates open only while a unit is started, busy or in reset, so an edge there is a gate held open.
  localparam int UNITS = 12;
  localparam string UNIT_NAMES [UNITS] = '{"core_link", "sample_in", "path_in", "sequencer", "fitter", "impulse",
                                           "copy", "fft", "weight", "equalizer", "car_out", "regen"};
  logic        idle_window = 1'b0;
  logic [UNITS-1:0] unit_clocks;
  int          idle_edges [UNITS];

  assign unit_clocks = {dut.u_regen.u_clock_gate.gated_clk, dut.u_car_out.u_clock_gate.gated_clk,
                        dut.u_equalizer.u_clock_gate.gated_clk, dut.u_weight.u_clock_gate.gated_clk,
                        dut.u_fft.u_clock_gate.gated_clk, dut.u_copy.u_clock_gate.gated_clk,
                        dut.u_impulse.u_clock_gate.gated_clk, dut.u_fitter.u_clock_gate.gated_clk,
                        dut.u_sequencer.u_clock_gate.gated_clk, dut.u_path_in.u_clock_gate.gated_clk,
                        dut.u_sample_in.u_clock_gate.gated_clk, dut.u_core_link.u_link_gate.gated_clk};

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_gate
    always @(posedge unit_clocks[unit]) begin
      if (idle_window) begin
        idle_edges[unit]++;
      end
    end
  end

  task automatic check_idle_gates(input int cycles);
    int opened;
    for (int unit = 0; unit < UNITS; unit++) begin
      idle_edges[unit] = 0;
    end
    idle_window = 1'b1;
    wait_core(cycles);
    idle_window = 1'b0;
    opened = 0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (idle_edges[unit] != 0) begin
        $display("ERROR: the clock gate of u_%s opened %0d times in %0d idle cycles", UNIT_NAMES[unit],
                 idle_edges[unit], cycles);
        opened++;
      end
    end
    errors = errors + opened;
    if (opened == 0) begin
      $display("cycle %0d: every unit's clock gate stayed closed for %0d idle cycles", cycle, cycles);
    end
  endtask

  // stop a hung run
  always @(posedge ck_core) begin
    if (cycle > timeout_cycles) begin
      $display("ERROR: watchdog after %0d cycles, %0d of %0d carriers out", cycle, carrier_index, carrier_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic wait_ready(output logic [31:0] data);
    do begin
      @(negedge ck_fab);
    end while (!ahb_hreadyout);
    data = ahb_hrdata;
    @(posedge ck_fab);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    @(posedge ck_fab);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= 3'd2;
    wait_ready(unused);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= value;
    wait_ready(unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    logic [31:0] unused;
    @(posedge ck_fab);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b0;
    ahb_hsize  <= 3'd2;
    wait_ready(unused);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    wait_ready(value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string name);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != value) begin
      $display("ERROR: %s reads %08x, expected %08x under mask %08x", name, data, value, mask);
      errors = errors + 1;
    end else begin
      $display("%s reads %08x", name, data);
    end
  endtask

  task automatic load_case();
    for (int i = 0; i < MAX_SAMPLES; i++) begin
      sample_words[i] = '1;
    end
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      path_words[i] = '1;
    end
    for (int i = 0; i < MAX_CARRIERS; i++) begin
      expected_words[i] = '1;
    end
    $readmemh({case_dir, "/samples.hex"}, sample_words);
    $readmemh({case_dir, "/paths.hex"}, path_words);
    $readmemh({case_dir, "/expected.hex"}, expected_words);
    sample_count = 0;
    while (sample_count < MAX_SAMPLES && sample_words[sample_count] !== '1) begin
      sample_count++;
    end
    entry_count = 0;
    while (entry_count < MAX_ENTRIES && path_words[entry_count] !== '1) begin
      entry_count++;
    end
    carrier_count = 0;
    while (carrier_count < MAX_CARRIERS && expected_words[carrier_count] !== '1) begin
      carrier_count++;
    end
    $display("case %s: %0d samples, %0d path entries, %0d carriers expected", case_dir, sample_count,
             entry_count, carrier_count);
    if (sample_count == 0 || entry_count == 0 || carrier_count == 0) begin
      $display("ERROR: case files missing or empty");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge ck_core);
  endtask

  task automatic wait_sources();
    while (sample_index < sample_count || entry_index < entry_count) begin
      @(posedge ck_core);
    end
  endtask

  task automatic program_set();
    logic [31:0] value;
    ahb_write(REG_CONFIG, (iterations << 4) | constellation);
    ahb_write(REG_CARRIERS, {3'd0, 13'd7504, 3'd0, 13'd688});
    ahb_write(REG_PERIOD, 32'd8256);
    ahb_write(REG_COMMAND, 32'd1);
    expect_register(REG_CONFIG, 32'h33, (iterations << 4) | constellation, "CONFIG");
    expect_register(REG_ID, 32'hFFFFFFFF, 32'h1C1C0100, "ID");
  endtask

  // assert the core reset off the clock edges, mid-symbol
  task automatic pulse_core_reset();
    #(CORE_PERIOD / 3 + 41);
    rst_core_n = 1'b0;
    $display("cycle %0d: core reset asserted at sample %0d", cycle, sample_index);
    wait_core(12);
    #(CORE_PERIOD / 5);
    rst_core_n = 1'b1;
    $display("cycle %0d: core reset released", cycle);
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/qpsk";
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "smoke";
    end
    if (!$value$plusargs("constellation=%d", constellation)) begin
      constellation = 0;
    end
    if (!$value$plusargs("iterations=%d", iterations)) begin
      iterations = 1;
    end
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) begin
      timeout_cycles = 1500000;
    end
    stalls = $test$plusargs("stalls");
    $display("test %s, constellation %0d, iterations %0d%s", test_name, constellation, iterations,
             stalls ? ", random stalls" : "");
    load_case();

    // leave both resets, fabric first on its own edge
    wait_core(8);
    @(posedge ck_fab);
    rst_fab_n <= 1'b1;
    #(CORE_PERIOD / 3);
    rst_core_n = 1'b1;
    wait_core(4);
    watching = 1'b1;
    program_set();
    $display("cycle %0d: registers programmed, feeding", cycle);
    feeding = 1'b1;

    if (test_name == "reset") begin
      // cut symbol 1 short with a core reset, then send the whole case again
      wait (sample_index >= 8192 + 4000);
      pulse_core_reset();
      carrier_index = 0;
      symbol_count  = 0;
      wait_sources();
      $display("cycle %0d: sources at the end, sending the case again", cycle);
      @(posedge ck_core);
      sample_index <= 0;
      entry_index  <= 0;
      @(posedge ck_core);
    end

    wait_sources();
    $display("cycle %0d: all samples and entries taken, flushing", cycle);
    ahb_write(REG_COMMAND, 32'd2);

    wait (carrier_index >= carrier_count);
    wait_core(100);
    check_idle_gates(100);
    if (test_name == "reset") begin
      expect_register(REG_EVENTS, 32'hF, 32'h8, "EVENTS");
    end else begin
      expect_register(REG_EVENTS, 32'hF, 32'h0, "EVENTS");
    end
    expect_register(REG_SYMBOLS, 32'hFFFF, symbols_total, "SYMBOLS");
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS");

    if (errors == 0 && carrier_index == carrier_count) begin
      $display("%0d carriers of %0d symbols match in %0d cycles", carrier_index, symbol_count, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of %0d carriers", errors, carrier_index, carrier_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
