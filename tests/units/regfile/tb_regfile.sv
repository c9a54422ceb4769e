// Register file and crossing testbench

`timescale 1ps/1ps

module tb_regfile;

  localparam logic [11:0] ID         = 12'h000;
  localparam logic [11:0] CONFIG     = 12'h004;
  localparam logic [11:0] CARRIERS   = 12'h008;
  localparam logic [11:0] PERIOD     = 12'h00C;
  localparam logic [11:0] COMMAND    = 12'h010;
  localparam logic [11:0] STATUS     = 12'h014;
  localparam logic [11:0] EVENTS     = 12'h018;
  localparam logic [11:0] IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] SYMBOLS    = 12'h020;

  localparam logic [31:0] CORE_RESET = 32'd1;
  localparam logic [31:0] PENDING    = 32'd2;
  localparam logic [31:0] BUSY       = 32'd4;

  localparam logic [43:0] DEFAULT_SET = {14'd8256, 13'd7504, 13'd688, 2'd3, 2'd3};

  localparam int MAX_TRANSFERS = 64;

  // clocks, asynchronous to each other
  logic ck_fab = 1'b0;
  logic ck_core = 1'b0;

  always begin
    #1428 ck_fab = 1'b1;
    #1429 ck_fab = 1'b0;
  end

  // +core_phase=PS moves the core clock against the fabric clock
  int core_phase = 131;

  initial begin
    void'($value$plusargs("core_phase=%d", core_phase));
    #(core_phase);
    forever begin
      #357 ck_core = ~ck_core;
    end
  end

  // stimulus
  logic        rst_fab_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        pend_take = 1'b0;
  logic        ev_overrun = 1'b0;
  logic        ev_framing = 1'b0;
  logic        ev_overflow = 1'b0;
  logic        sym_done = 1'b0;

  // design outputs
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        port_clear;
  logic        core_rst;
  logic        pend_valid;
  logic [1:0]  pend_constellation;
  logic [1:0]  pend_iterations;
  logic [12:0] pend_first;
  logic [12:0] pend_last;
  logic [13:0] pend_period;
  logic        flush;

  // crossing
  logic        req_toggle;
  logic [45:0] req_set;
  logic        fab_down;
  logic        core_down_seen;
  logic        event_ack;
  logic        req_ack;
  logic        core_down;
  logic        fab_down_seen;
  logic        pend_flag;
  logic        event_toggle;
  logic [8:0]  event_word;

  icic_reset u_reset (
    .clk        (ck_core),
    .rst_core_n (rst_core_n),
    .port_clear (port_clear),
    .core_rst   (core_rst)
  );

  icic_regfile u_regfile (
    .clk            (ck_fab),
    .rst_fab_n      (rst_fab_n),
    .scan_en        (1'b0),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .req_toggle     (req_toggle),
    .req_set        (req_set),
    .fab_down       (fab_down),
    .core_down_seen (core_down_seen),
    .event_ack      (event_ack),
    .req_ack        (req_ack),
    .core_down      (core_down),
    .fab_down_seen  (fab_down_seen),
    .pend_flag      (pend_flag),
    .event_toggle   (event_toggle),
    .event_word     (event_word)
  );

  icic_core_link u_link (
    .clk                (ck_core),
    .core_rst           (core_rst),
    .scan_en            (1'b0),
    .req_toggle         (req_toggle),
    .req_set            (req_set),
    .fab_down           (fab_down),
    .core_down_seen     (core_down_seen),
    .event_ack          (event_ack),
    .req_ack            (req_ack),
    .core_down          (core_down),
    .fab_down_seen      (fab_down_seen),
    .pend_flag          (pend_flag),
    .event_toggle       (event_toggle),
    .event_word         (event_word),
    .pend_take          (pend_take),
    .ev_overrun         (ev_overrun),
    .ev_framing         (ev_framing),
    .ev_overflow        (ev_overflow),
    .sym_done           (sym_done),
    .pend_valid         (pend_valid),
    .pend_constellation (pend_constellation),
    .pend_iterations    (pend_iterations),
    .pend_first         (pend_first),
    .pend_last          (pend_last),
    .pend_period        (pend_period),
    .flush              (flush)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("  ERROR at %0t ps: %s", $time, message);
  endtask

  task automatic expect_value(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
    end
  endtask

  // Core model: takes pending sets, counts flushes and produces events

  int          take_mode = 0;
  int          event_mode = 0;
  bit          pulse_after_reset = 1'b0;
  bit          pulse_framing = 1'b0;
  logic [43:0] loads [$];
  logic [43:0] last_taken = '0;
  int          takes = 0;
  int          flushes = 0;
  longint      sym_count = 0;
  longint      sym_history [64];
  int          history_index = 0;
  logic [2:0]  events_seen = 3'd0;
  bit          legal [logic [43:0]];

  function automatic logic [43:0] pending_set();
    return {pend_period, pend_last, pend_first, pend_iterations, pend_constellation};
  endfunction

  always @(posedge ck_core) begin
    // observe the link
    if (u_link.take_apply) begin
      loads.push_back(req_set[43:0]);
      if (!legal.exists(req_set[43:0])) begin
        fail($sformatf("core loaded a set that was never applied: 0x%0h", req_set[43:0]));
      end
    end
    if (pend_take && pend_valid) begin
      last_taken = pending_set();
      takes++;
    end
    if (flush) begin
      flushes++;
    end
    if (!core_rst) begin
      sym_count += longint'(sym_done);
      events_seen |= {ev_overflow, ev_framing, ev_overrun};
    end
    sym_history[history_index] = sym_count;
    history_index = (history_index + 1) % 64;

    // drive the link
    case (take_mode)
      1: pend_take <= ($urandom % 16) == 0;
      2: pend_take <= 1'b1;
      default: pend_take <= 1'b0;
    endcase
    case (event_mode)
      1: begin
        sym_done    <= ($urandom % 8) == 0;
        ev_overrun  <= ($urandom % 64) == 0;
        ev_framing  <= ($urandom % 64) == 0;
        ev_overflow <= ($urandom % 64) == 0;
      end
      2: begin
        sym_done    <= 1'b1;
        ev_overrun  <= ($urandom % 4) == 0;
        ev_framing  <= ($urandom % 4) == 0;
        ev_overflow <= ($urandom % 4) == 0;
      end
      default: begin
        sym_done    <= 1'b0;
        ev_overrun  <= 1'b0;
        ev_framing  <= 1'b0;
        ev_overflow <= 1'b0;
      end
    endcase

    // single pulse on request
    if (pulse_framing) begin
      ev_framing    <= 1'b1;
      pulse_framing = 1'b0;
    end

    // pulse in the first cycle after the core reset ends
    if (pulse_after_reset && core_rst && u_reset.released) begin
      sym_done          <= 1'b1;
      ev_overflow       <= 1'b1;
      pend_take         <= 1'b1;
      pulse_after_reset = 1'b0;
    end
  end

  int clear_meets_event = 0;

  always @(posedge ck_fab) begin
    if (u_regfile.write_commit && u_regfile.phase_address == 10'd6 && u_regfile.event_new) begin
      clear_meets_event++;
    end
  end

  function automatic longint symbols_before(input int cycles);
    return sym_history[(history_index + 64 - cycles) % 64];
  endfunction

  // AHB-Lite master, driving on the falling edge

  logic        tr_select [MAX_TRANSFERS];
  logic        tr_write [MAX_TRANSFERS];
  logic [11:0] tr_address [MAX_TRANSFERS];
  logic [31:0] tr_wdata [MAX_TRANSFERS];
  logic [2:0]  tr_size [MAX_TRANSFERS];
  logic [31:0] tr_rdata [MAX_TRANSFERS];
  logic        tr_resp [MAX_TRANSFERS];
  logic        tr_resp_first [MAX_TRANSFERS];
  int          tr_waits [MAX_TRANSFERS];
  int          tr_count = 0;

  function automatic void queue_clear();
    tr_count = 0;
  endfunction

  function automatic void queue_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                                    input logic [2:0] size = 3'd2, input logic select = 1'b1);
    tr_select[tr_count]     = select;
    tr_write[tr_count]      = write;
    tr_address[tr_count]    = address;
    tr_wdata[tr_count]      = data;
    tr_size[tr_count]       = size;
    tr_rdata[tr_count]      = 'x;
    tr_resp[tr_count]       = 1'b0;
    tr_resp_first[tr_count] = 1'b0;
    tr_waits[tr_count]      = 0;
    tr_count++;
  endfunction

  function automatic void queue_write(input logic [11:0] address, input logic [31:0] data);
    queue_add(1'b1, address, data);
  endfunction

  function automatic void queue_read(input logic [11:0] address);
    queue_add(1'b0, address, 32'd0);
  endfunction

  // Run the queue back to back. With start_now the first address goes out at once, in the
  // falling-edge step the caller is in.
  task automatic bus_run(input bit start_now = 1'b0);
    int next = 0;
    int data = -1;
    int waits = 0;
    bit first = 1'b1;
    forever begin
      if (!(first && start_now)) begin
        @(negedge ck_fab);
      end
      first = 1'b0;
      if (data >= 0 && tr_write[data]) begin
        ahb_hwdata = tr_wdata[data];
      end
      if (ahb_hreadyout) begin
        if (data >= 0) begin
          tr_rdata[data] = ahb_hrdata;
          tr_resp[data]  = ahb_hresp;
          tr_waits[data] = waits;
        end
        waits = 0;
        if (next < tr_count) begin
          ahb_hsel   = tr_select[next];
          ahb_htrans = 2'b10;
          ahb_haddr  = tr_address[next];
          ahb_hwrite = tr_write[next];
          ahb_hsize  = tr_size[next];
          data       = tr_select[next] ? next : -1;
          next++;
        end else begin
          ahb_hsel   = 1'b0;
          ahb_htrans = 2'b00;
          ahb_haddr  = 12'hFFC;
          ahb_hwrite = 1'b0;
          break;
        end
      end else begin
        if (waits == 0 && data >= 0) begin
          tr_resp_first[data] = ahb_hresp;
        end
        waits++;
        if (waits > 100) begin
          fail("bus transfer never completes");
          break;
        end
      end
    end
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    queue_clear();
    queue_write(address, data);
    bus_run();
    if (tr_resp[0] !== 1'b0) begin
      fail($sformatf("write to 0x%03h answered ERROR", address));
    end
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    queue_clear();
    queue_read(address);
    bus_run();
    if (tr_resp[0] !== 1'b0) begin
      fail($sformatf("read of 0x%03h answered ERROR", address));
    end
    data = tr_rdata[0];
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    bus_read(address, data);
    expect_value($sformatf("register 0x%03h", address), 64'(data), 64'(wanted));
    if (tr_waits[0] != 0) begin
      fail($sformatf("read of 0x%03h took %0d wait states", address, tr_waits[0]));
    end
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge ck_fab);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge ck_core);
  endtask

  // poll STATUS until the masked bits match
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] wanted, input int limit,
                             input string what);
    logic [31:0] status;
    int polls = 0;
    forever begin
      bus_read(STATUS, status);
      if ((status & mask) == wanted) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS stays 0x%0h", what, status));
        break;
      end
    end
  endtask

  // configuration shadow

  logic [1:0]  shadow_constellation;
  logic [1:0]  shadow_iterations;
  logic [12:0] shadow_first;
  logic [12:0] shadow_last;
  logic [13:0] shadow_period;

  function automatic void shadow_reset();
    shadow_constellation = 2'd3;
    shadow_iterations    = 2'd3;
    shadow_first         = 13'd688;
    shadow_last          = 13'd7504;
    shadow_period        = 14'd8256;
  endfunction

  function automatic logic [43:0] shadow_set();
    return {shadow_period, shadow_last, shadow_first, shadow_iterations, shadow_constellation};
  endfunction

  // queue writes of a random set, and the apply if asked
  function automatic logic [43:0] queue_random_set(input bit apply, input bit with_flush = 1'b0);
    shadow_constellation = 2'($urandom);
    shadow_iterations    = 2'($urandom);
    shadow_first         = 13'($urandom);
    shadow_last          = 13'($urandom);
    shadow_period        = 14'($urandom);
    queue_write(CONFIG, {26'd0, shadow_iterations, 2'd0, shadow_constellation});
    queue_write(CARRIERS, {3'd0, shadow_last, 3'd0, shadow_first});
    queue_write(PERIOD, {18'd0, shadow_period});
    if (apply) begin
      legal[shadow_set()] = 1'b1;
      queue_write(COMMAND, {30'd0, with_flush, 1'b1});
    end
    return shadow_set();
  endfunction

  task automatic wait_taken(input logic [43:0] wanted, input string what);
    wait_status(PENDING, 32'd0, 200, what);
    expect_value({what, ": last set taken"}, 64'(last_taken), 64'(wanted));
    if (loads.size() == 0 || loads[$] !== wanted) begin
      fail({what, ": last set loaded differs"});
    end
  endtask

  task automatic events_drain();
    fab_cycles(40);
  endtask

  // Tests

  task automatic test_reset_values();
    $display("reset values");
    if ($isunknown({ahb_hrdata, ahb_hreadyout, ahb_hresp, irq, port_clear, core_rst, pend_valid,
                    pend_constellation, pend_iterations, pend_first, pend_last, pend_period, flush,
                    req_toggle, fab_down, core_down_seen, event_ack, req_ack, core_down, fab_down_seen,
                    pend_flag, event_toggle})) begin
      fail("an output is unknown after reset");
    end
    check_read(ID, 32'h1C1C0100);
    check_read(CONFIG, 32'h00000033);
    check_read(CARRIERS, 32'h1D5002B0);
    check_read(PERIOD, 32'h00002040);
    check_read(COMMAND, 32'd0);
    check_read(EVENTS, 32'd0);
    check_read(IRQ_ENABLE, 32'd0);
    check_read(SYMBOLS, 32'd0);
    check_read(12'h024, 32'd0);
    check_read(12'hFFC, 32'd0);
    expect_value("irq", 64'(irq), 64'd0);
    $display("resend of the reset set");
    wait_taken(DEFAULT_SET, "resend after power-on");
    check_read(STATUS, 32'd0);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    $display("register read and write");
    bus_write(CONFIG, 32'hFFFFFFFF);
    check_read(CONFIG, 32'h00000033);
    bus_write(CONFIG, 32'h00000012);
    check_read(CONFIG, 32'h00000012);
    bus_write(CARRIERS, 32'hFFFFFFFF);
    check_read(CARRIERS, 32'h1FFF1FFF);
    bus_write(CARRIERS, 32'h0ABC0123);
    check_read(CARRIERS, 32'h0ABC0123);
    bus_write(PERIOD, 32'hFFFFFFFF);
    check_read(PERIOD, 32'h00003FFF);
    bus_write(PERIOD, 32'h00002400);
    check_read(PERIOD, 32'h00002400);
    bus_write(IRQ_ENABLE, 32'hFFFFFFFF);
    check_read(IRQ_ENABLE, 32'h0000000F);
    bus_write(IRQ_ENABLE, 32'h00000000);
    check_read(IRQ_ENABLE, 32'h00000000);

    $display("read-only registers and unmapped offsets");
    bus_write(ID, 32'h12345678);
    check_read(ID, 32'h1C1C0100);
    bus_write(STATUS, 32'hFFFFFFFF);
    check_read(STATUS, 32'd0);
    bus_write(SYMBOLS, 32'hFFFFFFFF);
    check_read(SYMBOLS, 32'd0);
    bus_write(12'h024, 32'hFFFFFFFF);
    check_read(12'h024, 32'd0);
    bus_write(12'h804, 32'hFFFFFFFF);
    check_read(CONFIG, 32'h00000012);

    $display("transfers without select or with IDLE are ignored");
    queue_clear();
    queue_add(1'b1, CONFIG, 32'h00000021, 3'd2, 1'b0);
    bus_run();
    check_read(CONFIG, 32'h00000012);
    @(negedge ck_fab);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b00;
    ahb_haddr  = CONFIG;
    ahb_hwrite = 1'b1;
    @(negedge ck_fab);
    ahb_hwdata = 32'h00000021;
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    check_read(CONFIG, 32'h00000012);
    bus_read(COMMAND, value);
    expect_value("COMMAND", 64'(value), 64'd0);
    bus_write(COMMAND, 32'd0);
    check_read(STATUS, 32'd0);
  endtask

  task automatic test_back_to_back();
    $display("back-to-back write then read");
    queue_clear();
    queue_write(CONFIG, 32'h00000021);
    queue_read(CONFIG);
    queue_write(CARRIERS, 32'h01230456);
    queue_read(CARRIERS);
    queue_write(PERIOD, 32'h00003000);
    queue_read(PERIOD);
    queue_write(IRQ_ENABLE, 32'h00000005);
    queue_read(IRQ_ENABLE);
    queue_read(ID);
    queue_read(CONFIG);
    queue_write(IRQ_ENABLE, 32'h00000000);
    queue_write(CONFIG, 32'h00000030);
    queue_read(CONFIG);
    bus_run();
    expect_value("CONFIG after write", 64'(tr_rdata[1]), 64'h21);
    expect_value("CARRIERS after write", 64'(tr_rdata[3]), 64'h01230456);
    expect_value("PERIOD after write", 64'(tr_rdata[5]), 64'h3000);
    expect_value("IRQ_ENABLE after write", 64'(tr_rdata[7]), 64'h5);
    expect_value("ID after read", 64'(tr_rdata[8]), 64'h1C1C0100);
    expect_value("CONFIG after read", 64'(tr_rdata[9]), 64'h21);
    expect_value("CONFIG after two writes", 64'(tr_rdata[12]), 64'h30);
    for (int i = 0; i < tr_count; i++) begin
      int wanted;
      wanted = (!tr_write[i] && i > 0 && tr_write[i-1]) ? 1 : 0;
      if (tr_waits[i] != wanted) begin
        fail($sformatf("transfer %0d took %0d wait states, expected %0d", i, tr_waits[i], wanted));
      end
    end
  endtask

  task automatic test_apply();
    logic [43:0] set;
    int flushes_before;
    $display("apply, then STATUS read in the next cycle");
    take_mode = 0;
    queue_clear();
    set = queue_random_set(1'b1);
    queue_read(STATUS);
    bus_run();
    expect_value("STATUS after apply", 64'(tr_rdata[4]), 64'(PENDING | BUSY));
    expect_value("wait states of the STATUS read", 64'(tr_waits[4]), 64'd1);
    expect_value("wait states of the apply", 64'(tr_waits[3]), 64'd0);
    fab_cycles(20);
    check_read(STATUS, PENDING);
    expect_value("pending set", 64'(pending_set()), 64'(set));
    take_mode = 1;
    wait_taken(set, "apply");

    $display("flush alone and with apply");
    flushes_before = flushes;
    bus_write(COMMAND, 32'd2);
    fab_cycles(10);
    expect_value("flushes", 64'(flushes - flushes_before), 64'd1);
    check_read(STATUS, 32'd0);
    queue_clear();
    set = queue_random_set(1'b1, 1'b1);
    bus_run();
    wait_taken(set, "apply with flush");
    expect_value("flushes", 64'(flushes - flushes_before), 64'd2);
  endtask

  task automatic test_apply_while_open();
    logic [43:0] first_set;
    logic [43:0] second_set;
    int loads_before;
    $display("apply while a request is open");
    take_mode = 0;
    loads_before = loads.size();
    queue_clear();
    first_set = queue_random_set(1'b1);
    second_set = queue_random_set(1'b1);
    queue_read(STATUS);
    bus_run();
    $display("  second apply waited %0d cycles", tr_waits[7]);
    if (tr_waits[7] < 1 || tr_waits[7] > 12) begin
      fail($sformatf("second apply waited %0d cycles", tr_waits[7]));
    end
    expect_value("STATUS after the second apply", 64'(tr_rdata[8]), 64'(PENDING | BUSY));
    fab_cycles(10);
    expect_value("sets loaded", 64'(loads.size() - loads_before), 64'd2);
    if (loads.size() - loads_before == 2) begin
      expect_value("first set loaded", 64'(loads[loads_before]), 64'(first_set));
      expect_value("second set loaded", 64'(loads[loads_before + 1]), 64'(second_set));
    end
    take_mode = 1;
    wait_taken(second_set, "two applies");
  endtask

  task automatic test_apply_in_core_reset();
    logic [43:0] set;
    logic [31:0] value;
    int flushes_before;
    int loads_before;
    $display("apply while the core is in reset");
    take_mode = 1;
    flushes_before = flushes;
    bus_write(EVENTS, 32'hF);
    #1000;
    rst_core_n = 1'b0;
    wait_status(CORE_RESET, CORE_RESET, 20, "core reset seen");
    check_read(STATUS, CORE_RESET | PENDING);
    check_read(EVENTS, 32'h8);
    loads_before = loads.size();
    queue_clear();
    void'(queue_random_set(1'b1));
    queue_read(STATUS);
    set = queue_random_set(1'b1, 1'b1);
    queue_read(STATUS);
    bus_run();
    expect_value("wait states of the first apply", 64'(tr_waits[3]), 64'd0);
    expect_value("wait states of the second apply", 64'(tr_waits[8]), 64'd0);
    expect_value("STATUS after apply in reset", 64'(tr_rdata[9]), 64'(CORE_RESET | PENDING));
    fab_cycles(5);
    expect_value("sets loaded in reset", 64'(loads.size() - loads_before), 64'd0);
    #777;
    rst_core_n = 1'b1;
    wait_status(CORE_RESET, 32'd0, 20, "core reset end seen");
    wait_taken(set, "apply in core reset");
    expect_value("sets loaded after the reset", 64'(loads.size() - loads_before), 64'd1);
    expect_value("flushes", 64'(flushes - flushes_before), 64'd0);
    bus_read(EVENTS, value);
    expect_value("FRAME_CUT", 64'(value[3]), 64'd1);
  endtask

  task automatic test_core_reset_traffic();
    logic [43:0] set;
    logic [31:0] value;
    logic [15:0] symbols_before_reset;
    longint counted_before;
    longint counted_release;
    int overflows;
    int steps;
    $display("core reset in mid-traffic, with an open request");
    take_mode = 1;
    event_mode = 1;
    bus_write(EVENTS, 32'hF);
    fab_cycles(100);
    event_mode = 0;
    events_drain();
    bus_read(SYMBOLS, value);
    symbols_before_reset = value[15:0];
    counted_before = sym_count;
    event_mode = 1;
    fab_cycles(50);
    queue_clear();
    set = queue_random_set(1'b1);
    bus_run();
    rst_core_n = 1'b0;
    queue_clear();
    for (int i = 0; i < 30; i++) begin
      queue_read(STATUS);
    end
    bus_run();
    if ((tr_rdata[29] & (CORE_RESET | BUSY)) != CORE_RESET) begin
      fail($sformatf("request still open in core reset: STATUS 0x%0h", tr_rdata[29]));
    end
    event_mode = 0;
    pulse_after_reset = 1'b1;
    @(negedge ck_core);
    rst_core_n = 1'b1;
    counted_release = sym_count;

    $display("status reads every cycle while the core leaves reset");
    steps = 0;
    queue_clear();
    for (int i = 0; i < 40; i++) begin
      queue_read(STATUS);
    end
    bus_run();
    for (int i = 1; i < 40; i++) begin
      if (tr_rdata[i-1][0] == 1'b0 && tr_rdata[i][0] == 1'b1) begin
        fail("CORE_RESET rose again after the release");
      end
      if (tr_rdata[i][0] == 1'b1 && tr_rdata[i][1] == 1'b0) begin
        fail("PENDING low while the core is in reset");
      end
      if (tr_waits[i] != 0) begin
        fail("STATUS read took a wait state");
      end
    end
    wait_taken(set, "resend after core reset");
    if (pulse_after_reset) begin
      fail("no pulse in the first cycle after the core reset");
    end
    events_drain();
    bus_read(SYMBOLS, value);
    begin
      longint lower;
      longint upper;
      longint seen;
      lower = sym_count - counted_release;
      upper = sym_count - counted_before;
      seen = longint'(16'(value[15:0] - symbols_before_reset));
      $display("  symbols counted %0d, sent after release %0d, in all %0d", seen, lower, upper);
      if (seen < lower || seen > upper) begin
        fail("SYMBOLS out of range after core reset");
      end
      if (lower < 1) begin
        fail("pulse after reset not seen by the model");
      end
    end
    bus_read(EVENTS, value);
    expect_value("FRAME_CUT and OVERFLOW", 64'(value & 32'hC), 64'hC);
  endtask

  task automatic test_fab_reset_traffic(input int length);
    logic [43:0] set;
    logic [31:0] value;
    longint counted_high;
    longint counted_low;
    $display("fabric reset of %0d cycles in mid-traffic, with an open request", length);
    take_mode = 1;
    event_mode = 1;
    queue_clear();
    void'(queue_random_set(1'b1));
    queue_write(IRQ_ENABLE, 32'h3);
    bus_run();
    queue_clear();
    set = queue_random_set(1'b1);
    bus_run();
    rst_fab_n = 1'b0;
    counted_high = sym_count;
    counted_low = symbols_before(40);
    shadow_reset();
    fab_cycles(length);
    event_mode = 0;

    $display("write and read in the first cycle after the release");
    queue_clear();
    queue_write(CONFIG, 32'h00000012);
    queue_read(CONFIG);
    queue_read(CARRIERS);
    queue_read(IRQ_ENABLE);
    queue_read(STATUS);
    rst_fab_n = 1'b1;
    bus_run(1'b1);
    expect_value("CONFIG written in the first cycle", 64'(tr_rdata[1]), 64'h12);
    expect_value("CARRIERS after fabric reset", 64'(tr_rdata[2]), 64'h1D5002B0);
    expect_value("IRQ_ENABLE after fabric reset", 64'(tr_rdata[3]), 64'h0);
    if ((tr_rdata[4] & PENDING) == 0) begin
      fail("PENDING low after fabric reset");
    end
    shadow_constellation = 2'd2;
    shadow_iterations    = 2'd1;
    wait_taken(DEFAULT_SET, "resend after fabric reset");
    events_drain();
    bus_read(SYMBOLS, value);
    begin
      longint lower;
      longint upper;
      lower = sym_count - counted_high;
      upper = sym_count - counted_low;
      $display("  symbols counted %0d, bounds %0d..%0d", value, lower, upper);
      if (longint'(value) < lower || longint'(value) > upper) begin
        fail("SYMBOLS out of range after fabric reset");
      end
    end
    bus_write(EVENTS, 32'hF);
    queue_clear();
    legal[shadow_set()] = 1'b1;
    queue_write(COMMAND, 32'd1);
    bus_run();
    wait_taken(shadow_set(), "apply after fabric reset");
  endtask

  task automatic test_narrow_size();
    logic [31:0] value;
    $display("narrow and wide transfers answer ERROR");
    bus_write(CONFIG, 32'h00000011);
    queue_clear();
    queue_add(1'b1, CONFIG, 32'h00000022, 3'd0);
    queue_add(1'b0, CONFIG, 32'd0, 3'd1);
    queue_add(1'b1, COMMAND, 32'h00000001, 3'd1);
    queue_add(1'b1, CARRIERS, 32'h00000000, 3'd3);
    queue_read(CONFIG);
    queue_write(PERIOD, 32'h00002100);
    queue_read(PERIOD);
    bus_run();
    for (int i = 0; i < 4; i++) begin
      if (tr_resp[i] !== 1'b1 || tr_resp_first[i] !== 1'b1 || tr_waits[i] != 1) begin
        fail($sformatf("transfer %0d: response %0d/%0d after %0d waits, expected a two-cycle ERROR",
                       i, tr_resp_first[i], tr_resp[i], tr_waits[i]));
      end
    end
    for (int i = 4; i < 7; i++) begin
      expect_value("response after ERROR", 64'(tr_resp[i]), 64'd0);
    end
    expect_value("CONFIG after narrow write", 64'(tr_rdata[4]), 64'h11);
    expect_value("PERIOD after ERROR", 64'(tr_rdata[6]), 64'h2100);
    fab_cycles(20);
    check_read(STATUS, 32'd0);
    check_read(CARRIERS, 32'h1D5002B0);
    shadow_constellation = 2'd1;
    shadow_iterations    = 2'd1;
    shadow_period        = 14'h2100;
  endtask

  task automatic test_events();
    logic [31:0] value;
    logic [15:0] start;
    longint counted;
    $display("event bursts");
    take_mode = 0;
    bus_write(EVENTS, 32'hF);
    events_drain();
    bus_read(SYMBOLS, value);
    start = value[15:0];
    counted = sym_count;
    events_seen = 3'd0;
    event_mode = 2;
    core_cycles(3000);
    event_mode = 1;
    core_cycles(3000);
    event_mode = 2;
    core_cycles(500);
    event_mode = 0;
    events_drain();
    bus_read(SYMBOLS, value);
    $display("  %0d symbols sent", sym_count - counted);
    expect_value("SYMBOLS after bursts", 64'(16'(value[15:0] - start)), 64'(16'(sym_count - counted)));
    bus_read(EVENTS, value);
    expect_value("EVENTS after bursts", 64'(value[2:0]), 64'(events_seen));

    $display("clear one event at a time");
    for (int i = 0; i < 3; i++) begin
      bus_write(EVENTS, 32'(1 << i));
      check_read(EVENTS, 32'(7 & ~((2 << i) - 1)));
    end

    $display("symbol count wraps");
    counted = sym_count;
    bus_read(SYMBOLS, value);
    start = value[15:0];
    event_mode = 2;
    core_cycles(70000);
    event_mode = 0;
    events_drain();
    bus_read(SYMBOLS, value);
    $display("  %0d symbols sent", sym_count - counted);
    expect_value("SYMBOLS after wrap", 64'(16'(value[15:0] - start)), 64'(16'(sym_count - counted)));
    bus_write(EVENTS, 32'hF);
    check_read(EVENTS, 32'd0);
  endtask

  task automatic test_clear_meets_event();
    int polls;
    $display("EVENTS clear in the cycle an event arrives");
    bus_write(EVENTS, 32'hF);
    pulse_framing = 1'b1;
    events_drain();
    check_read(EVENTS, 32'h2);
    pulse_framing = 1'b1;
    polls = 0;
    @(negedge ck_fab);
    while (u_regfile.event_toggle_sync == u_regfile.event_toggle_delayed && polls < 50) begin
      @(negedge ck_fab);
      polls++;
    end
    queue_clear();
    queue_write(EVENTS, 32'h2);
    bus_run(1'b1);
    events_drain();
    check_read(EVENTS, 32'h2);
    expect_value("clears that met an event", 64'(clear_meets_event), 64'd1);
    bus_write(EVENTS, 32'hF);
    check_read(EVENTS, 32'h0);
  endtask

  task automatic test_short_core_reset();
    int loads_before;
    $display("core reset of one cycle");
    take_mode = 1;
    bus_write(EVENTS, 32'hF);
    loads_before = loads.size();
    @(negedge ck_core);
    rst_core_n = 1'b0;
    @(negedge ck_core);
    rst_core_n = 1'b1;
    fab_cycles(4);
    wait_status(PENDING, 32'd0, 200, "resend after a short core reset");
    expect_value("sets loaded after a short core reset", 64'(loads.size() - loads_before), 64'd1);
    expect_value("last set loaded", 64'(loads[$]), 64'(last_taken));
    check_read(EVENTS, 32'h8);
    bus_write(EVENTS, 32'hF);
  endtask

  task automatic test_both_resets(input bit core_first);
    int loads_before;
    $display("both resets, %s released first", core_first ? "core" : "fabric");
    take_mode = 1;
    queue_clear();
    void'(queue_random_set(1'b1));
    bus_run();
    fab_cycles(1);
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    shadow_reset();
    fab_cycles(6);
    loads_before = loads.size();
    if (core_first) begin
      rst_core_n = 1'b1;
      fab_cycles(8);
      rst_fab_n = 1'b1;
    end else begin
      rst_fab_n = 1'b1;
      fab_cycles(8);
      rst_core_n = 1'b1;
    end
    wait_taken(DEFAULT_SET, "resend after both resets");
    expect_value("sets loaded after both resets", 64'(loads.size() - loads_before), 64'd1);
    check_read(EVENTS, 32'h0);
    check_read(CONFIG, 32'h33);
  endtask

  task automatic test_irq();
    $display("interrupt");
    take_mode = 1;
    bus_write(EVENTS, 32'hF);
    bus_write(IRQ_ENABLE, 32'h0);
    event_mode = 1;
    core_cycles(2000);
    event_mode = 0;
    events_drain();
    check_read(EVENTS, 32'h7);
    expect_value("irq with no enable", 64'(irq), 64'd0);
    for (int i = 0; i < 3; i++) begin
      bus_write(IRQ_ENABLE, 32'(1 << i));
      fab_cycles(2);
      expect_value($sformatf("irq with enable bit %0d", i), 64'(irq), 64'd1);
    end
    bus_write(EVENTS, 32'h3);
    fab_cycles(2);
    expect_value("irq after clearing other events", 64'(irq), 64'd1);
    bus_write(EVENTS, 32'h4);
    fab_cycles(2);
    expect_value("irq after clearing its event", 64'(irq), 64'd0);
    bus_write(IRQ_ENABLE, 32'h8);
    rst_core_n = 1'b0;
    wait_status(CORE_RESET, CORE_RESET, 20, "core reset for FRAME_CUT");
    fab_cycles(2);
    expect_value("irq on FRAME_CUT", 64'(irq), 64'd1);
    rst_core_n = 1'b1;
    wait_status(PENDING, 32'd0, 200, "resend after FRAME_CUT reset");
    bus_write(EVENTS, 32'h8);
    fab_cycles(2);
    expect_value("irq after clearing FRAME_CUT", 64'(irq), 64'd0);
    bus_write(IRQ_ENABLE, 32'h0);
  endtask

  bit completed = 1'b0;

  initial begin
    #400_000_000;
    fail("time-out");
    $finish(0);
  end

  // give the verdict last, after the simulator's own end message
  final begin
    if (completed && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
  end

  initial begin
    shadow_reset();
    legal[DEFAULT_SET] = 1'b1;
    take_mode = 1;
    $display("power-on reset");
    fab_cycles(10);
    rst_core_n = 1'b1;
    fab_cycles(3);
    rst_fab_n = 1'b1;

    test_reset_values();
    test_registers();
    test_back_to_back();
    test_apply();
    test_apply_while_open();
    test_apply_in_core_reset();
    test_core_reset_traffic();
    test_fab_reset_traffic(3);
    test_fab_reset_traffic(1);
    test_short_core_reset();
    test_both_resets(1'b1);
    test_both_resets(1'b0);
    test_narrow_size();
    test_events();
    test_clear_meets_event();
    test_irq();

    completed = 1'b1;
    $finish(0);
  end

endmodule
