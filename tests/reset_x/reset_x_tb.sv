// Four-state reset test of the control outputs

`timescale 1ps / 1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 40;
  localparam int IDLE_CYCLES  = 100;
  localparam int CHECK_CYCLES = 400;
  localparam int SAMPLE_COUNT = 32;
  localparam int SHOWN_LIMIT  = 10;
  localparam int WAIT_LIMIT   = 20;

  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_EVENTS     = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;

  // start the fabric clock off the core grid
  logic ck_core = 1'b0;
  logic ck_fab  = 1'b0;

  always begin
    #357 ck_core = 1'b1;
    #357 ck_core = 1'b0;
  end

  initial begin
    #213;
    forever begin
      #1429 ck_fab = 1'b1;
      #1428 ck_fab = 1'b0;
    end
  end

  // hold every input at a known, idle value
  logic        rst_core_n  = 1'b0;
  logic        rst_fab_n   = 1'b0;
  logic        smp_valid   = 1'b0;
  logic [23:0] smp_data    = '0;
  logic [1:0]  smp_symbol  = '0;
  logic        smp_last    = 1'b0;
  logic        pth_valid   = 1'b0;
  logic [44:0] pth_data    = '0;
  logic [1:0]  pth_symbol  = '0;
  logic        pth_last    = 1'b0;
  logic        car_ready   = 1'b1;
  logic        ahb_hsel    = 1'b0;
  logic [11:0] ahb_haddr   = '0;
  logic [1:0]  ahb_htrans  = '0;
  logic        ahb_hwrite  = 1'b0;
  logic [2:0]  ahb_hsize   = 3'd2;
  logic [31:0] ahb_hwdata  = '0;
  logic        ahb_hready  = 1'b1;
  logic        scan_en     = 1'b0;
  logic [15:0] scan_in     = '0;

  logic        smp_ready;
  logic        pth_ready;
  logic        car_valid;
  logic [47:0] car_data;
  logic        car_last;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  icic dut (.*);

  // start checking once both resets are released
  logic checking = 1'b0;
  int   unknown_count = 0;
  int   core_checks = 0;
  int   fab_checks = 0;

  task automatic report_unknown(input string name, input logic [15:0] value);
    unknown_count++;
    if (unknown_count <= SHOWN_LIMIT) begin
      $display("  %0t ps: %s is %b", $time, name, value);
    end
  endtask

  // sample the core outputs in the middle of each core cycle
  always @(negedge ck_core) begin
    if (checking) begin
      core_checks++;
      if ($isunknown(smp_ready)) report_unknown("smp_ready", 16'(smp_ready));
      if ($isunknown(pth_ready)) report_unknown("pth_ready", 16'(pth_ready));
      if ($isunknown(car_valid)) report_unknown("car_valid", 16'(car_valid));
      if ($isunknown(car_last)) report_unknown("car_last", 16'(car_last));
      if ($isunknown(scan_out)) report_unknown("scan_out", scan_out);
    end
  end

  // sample the fabric outputs in the middle of each fabric cycle
  always @(negedge ck_fab) begin
    if (checking) begin
      fab_checks++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", 16'(ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", 16'(ahb_hresp));
      if ($isunknown(irq)) report_unknown("irq", 16'(irq));
    end
  end

  // run one word transfer on the register port, just after fabric edges
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge ck_fab);
    #100;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    @(posedge ck_fab);
    #100;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'd0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT) begin
      @(posedge ck_fab);
      #100;
      waited++;
    end
    $display("reset_x: %s 0x%03h done after %0d wait states", write ? "write" : "read", address, waited);
  endtask

  // send a short symbol, which is dropped up to its last sample as after every reset
  task automatic send_samples();
    for (int index = 0; index < SAMPLE_COUNT; index++) begin
      @(posedge ck_core);
      #100;
      smp_valid = 1'b1;
      smp_data  = 24'(index * 24'h010101);
      smp_last  = index == SAMPLE_COUNT - 1;
      while (smp_ready !== 1'b1) begin
        @(posedge ck_core);
        #100;
        if (!checking) return;
      end
    end
    @(posedge ck_core);
    #100;
    smp_valid = 1'b0;
    smp_last  = 1'b0;
    $display("reset_x: sent %0d samples", SAMPLE_COUNT);
  endtask

  initial begin
    $display("reset_x: both resets asserted for %0d core cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge ck_core);

    // release the fabric reset just after a fabric edge, as the fabric does
    @(posedge ck_fab);
    #100 rst_fab_n = 1'b1;
    $display("reset_x: fabric reset released at %0t ps", $time);

    // release the core reset between core edges, since it is asynchronous
    @(posedge ck_core);
    #200 rst_core_n = 1'b1;
    $display("reset_x: core reset released at %0t ps", $time);

    checking = 1'b1;
    $display("reset_x: checking the control outputs for %0d core cycles", CHECK_CYCLES);
    fork
      begin
        repeat (CHECK_CYCLES) @(posedge ck_core);
        checking = 1'b0;
      end
      begin
        // stay idle, then send a little traffic with known values
        repeat (IDLE_CYCLES) @(posedge ck_core);
        ahb_transfer(1'b1, REG_IRQ_ENABLE, 32'hF);
        ahb_transfer(1'b0, REG_STATUS, 32'd0);
        ahb_transfer(1'b0, REG_EVENTS, 32'd0);
        send_samples();
      end
    join_any
    wait (!checking);

    $display("reset_x: %0d core and %0d fabric samples, %0d unknown", core_checks, fab_checks, unknown_count);
    if (core_checks == 0 || fab_checks == 0) begin
      $error("no samples taken");
      $display("FAIL reset_x");
    end else if (unknown_count != 0) begin
      $error("%0d control output samples were unknown", unknown_count);
      $display("FAIL reset_x");
    end else begin
      $display("PASS reset_x");
    end
    $finish;
  end

endmodule
