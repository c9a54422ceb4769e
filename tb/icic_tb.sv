// Skrymir-ICIC top-level testbench

`timescale 1ns / 1ps

module icic_tb;

  // register map
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CONFIG     = 12'h004;
  localparam logic [11:0] REG_CARRIERS   = 12'h008;
  localparam logic [11:0] REG_PERIOD     = 12'h00C;
  localparam logic [11:0] REG_COMMAND    = 12'h010;
  localparam logic [11:0] REG_STATUS     = 12'h014;
  localparam logic [11:0] REG_EVENTS     = 12'h018;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h01C;
  localparam logic [11:0] REG_SYMBOLS    = 12'h020;

  localparam logic [31:0] ID_VALUE       = 32'h1C1C_0100;
  localparam logic [31:0] CONFIG_RESET   = 32'h0000_0033;
  localparam logic [31:0] CARRIERS_RESET = 32'h1D50_02B0;
  localparam logic [31:0] PERIOD_RESET   = 32'h0000_2040;

  localparam logic [31:0] STATUS_CORE_RESET = 32'h1;
  localparam logic [31:0] STATUS_PENDING    = 32'h2;
  localparam logic [31:0] STATUS_BUSY       = 32'h4;

  localparam logic [31:0] EVENT_OVERRUN   = 32'h1;
  localparam logic [31:0] EVENT_FRAMING   = 32'h2;
  localparam logic [31:0] EVENT_OVERFLOW  = 32'h4;
  localparam logic [31:0] EVENT_FRAME_CUT = 32'h8;

  localparam logic [31:0] COMMAND_APPLY = 32'h1;
  localparam logic [31:0] COMMAND_FLUSH = 32'h2;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // case file depths
  localparam int SAMPLE_DEPTH = 10 * 8192;
  localparam int PATH_DEPTH   = 4096;
  localparam int EXPECT_DEPTH = 10 * 8192;
  localparam int MAX_SYMBOLS  = 16;
  localparam int MAX_FRAMES   = 16;

  // longest AHB wait before the bench gives up
  localparam int AHB_WAIT_LIMIT = 400;

  // sample of symbol 2 of the register run that carries an early smp_last
  localparam int PULSE_SAMPLE = 40;

  // clocks
  real core_period = 0.714;
  int  core_high_ps;
  int  core_low_ps;

  logic ck_core = 1'b0;
  logic ck_fab  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high_ps = int'(core_period * 1000.0) / 2;
    core_low_ps  = int'(core_period * 1000.0) - core_high_ps;
    forever begin
      #(core_low_ps / 1000.0) ck_core = 1'b1;
      #(core_high_ps / 1000.0) ck_core = 1'b0;
    end
  end

  // start the fabric clock off the core grid
  initial begin
    #0.213;
    forever begin
      #1.429 ck_fab = 1'b1;
      #1.428 ck_fab = 1'b0;
    end
  end

  // ports
  logic        rst_core_n = 1'b0;
  logic        rst_fab_n  = 1'b0;
  logic        smp_valid  = 1'b0;
  logic [23:0] smp_data   = '0;
  logic [1:0]  smp_symbol = '0;
  logic        smp_last   = 1'b0;
  logic        smp_ready;
  logic        pth_valid  = 1'b0;
  logic [44:0] pth_data   = '0;
  logic [1:0]  pth_symbol = '0;
  logic        pth_last   = 1'b0;
  logic        pth_ready;
  logic        car_valid;
  logic [47:0] car_data;
  logic        car_last;
  logic        car_ready  = 1'b0;
  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic        scan_en    = 1'b0;
  logic [15:0] scan_in    = '0;
  logic [15:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  string   test_name = "";
  int      seed = 1;
  bit      case_run = 1'b0;
  int      constellation = 3;
  int      iterations = 3;
  int      first_iterations = -1;
  int      first_carrier = 688;
  int      last_carrier = 7504;
  int      symbol_period = 8256;
  int      symbols_in_case = 0;
  int      frames_in_case = 0;
  int      frames_needed = 0;
  longint  cycle_estimate = 0;
  longint  cycle_limit = 200000;
  bit      random_stalls = 1'b0;
  bit      lists_ahead = 1'b0;
  bit      framing_run = 1'b0;
  int      flush_after [2] = '{-1, -1};
  int      frame_symbol [MAX_FRAMES];

  // case data
  logic [31:0] sample_mem [SAMPLE_DEPTH];
  logic [63:0] path_mem   [PATH_DEPTH];
  logic [63:0] expect_mem [EXPECT_DEPTH];
  int          sample_count = 0;
  int          path_count = 0;
  int          expect_count = 0;
  int          list_count = 0;
  int          list_length [MAX_SYMBOLS];

  // progress shared between the clock domains
  bit      finished = 1'b0;
  bit      streams_on = 1'b0;
  longint  cycle = 0;
  int      frames_checked = 0;
  longint  carriers_seen = 0;
  longint  frame_end_cycle [MAX_FRAMES];
  realtime frame_end_time [MAX_FRAMES];
  int      resets_asserted = 0;
  int      core_windows_seen = 0;

  // Sample source. It sends a lone smp_last before symbol 0, because after a core reset the block
  // drops samples up to the first smp_last. Symbol 0 then stays whole either way.
  bit          lead_in_pending = 1'b1;
  bit          sample_offer = 1'b0;
  bit          sample_is_lead_in = 1'b0;
  logic [27:0] sample_word = '0;
  int          sample_pointer = 0;
  int          sample_symbol = 0;
  int          sample_offset = 0;
  int          symbol_offered = -1;
  int          sample_hold_symbol = -1;
  int          sample_reset_symbol [2] = '{-1, -1};
  bit          reset_request = 1'b0;

  // core reset of one ck_core edge, timed so that the logic enters reset in the cycle after the
  // sample at pulse_offset of pulse_symbol is accepted
  int          pulse_symbol = -1;
  int          pulse_offset = -1;
  bit          pulse_high_next = 1'b0;
  longint      pulse_cycle = -1;

  // path source
  bit          path_offer = 1'b0;
  logic [47:0] path_word = '0;
  int          path_pointer = 0;
  int          path_list = 0;
  int          path_offset = 0;
  int          path_pause_list = -1;

  // carrier sink and checker
  bit          carrier_held = 1'b0;
  logic [47:0] carrier_held_data = '0;
  logic        carrier_held_last = 1'b0;
  int          expect_pointer = 0;
  int          frame_position = 0;
  bit          discard_mode = 1'b0;
  int          discard_after_frames = -1;
  int          discard_count = 0;

  // cycles with valid high and ready low, per stream
  longint      sample_waits = 0;
  longint      path_waits = 0;
  longint      carrier_waits = 0;
  bit          released_seen = 1'b1;

  // stall rates in percent, redrawn every 512 cycles
  int          sample_rate = 100;
  int          path_rate = 100;
  int          carrier_rate = 100;

  // core reset windows, counted on ck_core rising edges
  int          reset_assert_edges = 0;
  int          reset_release_edges = 0;
  bit          quiet_previous = 1'b0;
  realtime     last_core_rise = 0.0;

  // finish a run
  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (at %t, ck_core cycle %0d)", test_name, reason, $realtime, cycle);
      $finish;
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // progress line, silent once the verdict is out
  task automatic note(input string text);
    if (!finished) begin
      $display("[%t] %s", $realtime, text);
    end
  endtask

  function automatic bit chance(input int percent);
    return !random_stalls || ($urandom_range(99) < percent);
  endfunction

  // estimated processing time of one symbol with six regenerator lanes
  function automatic longint symbol_cycles(input int paths, input int loops);
    return 64'd50000 + longint'(loops) * (longint'(paths) * 8192 / 6 + 37000);
  endfunction

  // count ck_core edges during and after a core reset
  always @(posedge ck_core) begin
    last_core_rise = $realtime;
    if (!rst_core_n) begin
      if (reset_assert_edges < 1000000) begin
        reset_assert_edges++;
      end
      reset_release_edges = 0;
    end else if (reset_assert_edges != 0) begin
      reset_release_edges++;
      if (reset_release_edges >= 4) begin
        reset_assert_edges = 0;
      end
    end
  end

  // true within 15% of a ck_core rising edge
  function automatic bit near_core_edge();
    realtime since;
    since = $realtime - last_core_rise;
    return since < 0.15 * core_period || since > 0.85 * core_period;
  endfunction

  // ck_core side

  // check one accepted carrier
  task automatic take_carrier(input logic [47:0] data, input logic last);
    logic [63:0] expected;
    carriers_seen++;

    if (discard_mode) begin
      discard_count++;
      if (last) begin
        fail($sformatf("car_last on carrier %0d of a frame that the core reset should cut", discard_count));
      end
      return;
    end

    if (frames_checked >= frames_needed || expect_pointer >= expect_count) begin
      fail($sformatf("extra carrier after %0d checked frames: car_data %h car_last %b", frames_checked, data, last));
      return;
    end

    expected = expect_mem[expect_pointer];
    if (data !== expected[47:0] || last !== expected[48]) begin
      fail($sformatf("symbol %0d carrier k=%0d: expected car_data %h (csi %0d, Q %0d, I %0d) car_last %b, seen %h (csi %0d, Q %0d, I %0d) car_last %b",
                     frame_symbol[frames_checked], first_carrier + frame_position,
                     expected[47:0], expected[47:32], $signed(expected[31:16]), $signed(expected[15:0]), expected[48],
                     data, data[47:32], $signed(data[31:16]), $signed(data[15:0]), last));
      return;
    end

    expect_pointer++;
    frame_position++;
    if (last) begin
      if (frame_position != last_carrier - first_carrier + 1) begin
        fail($sformatf("frame of symbol %0d has %0d carriers, expected %0d", frame_symbol[frames_checked], frame_position,
                       last_carrier - first_carrier + 1));
      end
      frame_end_cycle[frames_checked] = cycle;
      frame_end_time[frames_checked] = $realtime;
      frames_checked++;
      note($sformatf("frame of symbol %0d checked: %0d carriers, last at ck_core cycle %0d",
                     frame_symbol[frames_checked - 1], frame_position, cycle));
      frame_position = 0;
      if (frames_checked == discard_after_frames) begin
        discard_mode = 1'b1;
      end
    end
  endtask

  // start of the window in which the core holds its ports idle
  task automatic reset_window_started();
    core_windows_seen++;
    if (discard_mode) begin
      if (discard_count != 0) begin
        note($sformatf("core reset cut a frame after %0d carriers, discarded", discard_count));
      end else begin
        note("no carrier of the next symbol had left before the core reset");
      end
      discard_mode = 1'b0;
      discard_count = 0;
    end else if (frame_position != 0) begin
      fail($sformatf("core reset cut the expected frame of symbol %0d after %0d carriers", frame_symbol[frames_checked],
                     frame_position));
    end
  endtask

  // sink on car_*
  task automatic carrier_tick(input bit in_reset);
    bit ready;

    if (carrier_held && !in_reset) begin
      if (car_valid !== 1'b1) begin
        fail("car_valid fell while car_ready was low");
      end else if (car_data !== carrier_held_data || car_last !== carrier_held_last) begin
        fail($sformatf("car_data changed while car_ready was low: held %h last %b, now %h last %b",
                       carrier_held_data, carrier_held_last, car_data, car_last));
      end
    end

    ready = chance(carrier_rate);
    car_ready = ready;
    carrier_waits += longint'(car_valid === 1'b1 && !ready);
    if (car_valid === 1'b1 && ready) begin
      take_carrier(car_data, car_last);
    end
    carrier_held = (car_valid === 1'b1) && !ready;
    carrier_held_data = car_data;
    carrier_held_last = car_last;
  endtask

  // source on smp_*
  task automatic sample_tick();
    if (!sample_offer && streams_on) begin
      if (lead_in_pending) begin
        sample_offer = 1'b1;
        sample_is_lead_in = 1'b1;
        sample_word = {1'b0, 2'd3, 1'b1, 24'd0};
      end else if (sample_pointer < sample_count && !(sample_offset == 0 && sample_symbol == sample_hold_symbol)
                   && chance(sample_rate)) begin
        sample_offer = 1'b1;
        sample_is_lead_in = 1'b0;
        sample_word = sample_mem[sample_pointer][27:0];
        if (sample_offset == 0 && sample_symbol > symbol_offered) begin
          symbol_offered = sample_symbol;
        end
      end
    end

    smp_valid = sample_offer;
    if (sample_offer) begin
      smp_data = sample_word[23:0];
      smp_last = sample_word[24];
      smp_symbol = sample_word[26:25];
    end else if (random_stalls) begin
      smp_data = 24'($urandom);
      smp_last = 1'($urandom);
      smp_symbol = 2'($urandom);
    end

    sample_waits += longint'(sample_offer && smp_ready !== 1'b1);
    if (sample_offer && smp_ready === 1'b1) begin
      sample_offer = 1'b0;
      if (sample_is_lead_in) begin
        lead_in_pending = 1'b0;
      end else begin
        if (sample_symbol == pulse_symbol && sample_offset == pulse_offset - 2) begin
          rst_core_n = 1'b0;
          pulse_high_next = 1'b1;
          pulse_cycle = cycle;
          resets_asserted++;
          note($sformatf("rst_core_n low for one edge with sample %0d of symbol %0d", sample_offset, sample_symbol));
        end
        if (sample_symbol == pulse_symbol && sample_offset == pulse_offset && cycle != pulse_cycle + 2) begin
          fail($sformatf("sample %0d of symbol %0d taken %0d cycles after the one-edge core reset, expected 2",
                         sample_offset, sample_symbol, cycle - pulse_cycle));
        end
        if (sample_symbol == sample_reset_symbol[0] || sample_symbol == sample_reset_symbol[1]) begin
          if (sample_offset == 4000) begin
            reset_request = 1'b1;
          end
        end
        sample_pointer++;
        if (sample_word[24]) begin
          note($sformatf("symbol %0d sent: %0d samples, tag %0d, ck_core cycle %0d", sample_symbol,
                         sample_offset + 1, sample_word[26:25], cycle));
          sample_symbol++;
          sample_offset = 0;
        end else begin
          sample_offset++;
        end
      end
    end
  endtask

  // source on pth_*
  task automatic path_tick();
    bit open;

    if (!path_offer && streams_on && path_pointer < path_count) begin
      open = lists_ahead || symbol_offered >= path_list;
      if (framing_run && (path_list == 1 || path_list == 3)) begin
        open = sample_symbol > path_list;
      end
      if (path_list == path_pause_list && path_offset == list_length[path_list] / 2 && core_windows_seen < 2) begin
        open = 1'b0;
      end
      if (open && chance(path_rate)) begin
        path_offer = 1'b1;
        path_word = path_mem[path_pointer][47:0];
      end
    end

    pth_valid = path_offer;
    if (path_offer) begin
      pth_data = path_word[44:0];
      pth_last = path_word[45];
      pth_symbol = path_word[47:46];
    end else if (random_stalls) begin
      pth_data = 45'({$urandom, $urandom});
      pth_last = 1'($urandom);
      pth_symbol = 2'($urandom);
    end

    path_waits += longint'(path_offer && pth_ready !== 1'b1);
    if (path_offer && pth_ready === 1'b1) begin
      path_offer = 1'b0;
      path_pointer++;
      if (path_word[45]) begin
        note($sformatf("list %0d sent: %0d entries, tag %0d, ck_core cycle %0d", path_list,
                       path_offset + 1, path_word[47:46], cycle));
        path_list++;
        path_offset = 0;
      end else begin
        path_offset++;
      end
    end
  endtask

  // one ck_core cycle, driven and sampled at the falling edge
  task automatic core_tick();
    bit quiet;
    bit in_reset;

    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog after %0d ck_core cycles: %0d of %0d frames checked, symbol %0d sample %0d, list %0d entry %0d",
                     cycle_limit, frames_checked, frames_needed, sample_symbol, sample_offset, path_list, path_offset));
      return;
    end
    if (cycle % 250000 == 0) begin
      note($sformatf("ck_core cycle %0d: %0d of %0d frames checked, %0d carriers seen", cycle,
                     frames_checked, frames_needed, carriers_seen));
    end

    // redraw stall rates
    if (random_stalls && cycle % 512 == 0) begin
      sample_rate = 10 + $urandom_range(90);
      path_rate = 10 + $urandom_range(90);
      carrier_rate = 10 + $urandom_range(90);
    end

    // Check the ports idle from the third edge of a core reset until the core logic has left reset.
    // Edges after the release count towards the third, so a reset of one edge is judged too.
    quiet = reset_assert_edges != 0 && reset_assert_edges + reset_release_edges >= 3
            && (!rst_core_n || reset_release_edges <= 3);
    if (quiet && (smp_ready !== 1'b0 || pth_ready !== 1'b0 || car_valid !== 1'b0)) begin
      fail($sformatf("core in reset (edge %0d after assertion, %0d after release): smp_ready %b pth_ready %b car_valid %b, expected all low",
                     reset_assert_edges, reset_release_edges, smp_ready, pth_ready, car_valid));
      return;
    end
    if (quiet && !quiet_previous) begin
      reset_window_started();
    end
    quiet_previous = quiet;
    in_reset = !rst_core_n || reset_assert_edges != 0;

    // judge nothing before the power-on reset has acted
    if (core_windows_seen == 0) begin
      return;
    end

    // end a core reset of one edge
    if (pulse_high_next) begin
      pulse_high_next = 1'b0;
      rst_core_n = 1'b1;
    end

    // assert a requested core reset
    if (reset_request) begin
      reset_request = 1'b0;
      rst_core_n = 1'b0;
      resets_asserted++;
      note($sformatf("rst_core_n asserted after sample %0d of symbol %0d, with list %0d at entry %0d",
                     sample_offset - 1, sample_symbol, path_list, path_offset));
    end

    carrier_tick(in_reset);
    sample_tick();
    path_tick();

    // check that both sources offer in the first cycle after a core reset in mid-traffic
    if (!rst_core_n) begin
      released_seen = 1'b0;
    end else if (!released_seen && resets_asserted > 1) begin
      released_seen = 1'b1;
      if (test_name == "core_reset" && (!smp_valid || !pth_valid)) begin
        fail($sformatf("sources idle in the first cycle after the core reset: smp_valid %b pth_valid %b", smp_valid,
                       pth_valid));
      end
      note($sformatf("first cycle after the core reset: smp_valid %b pth_valid %b", smp_valid, pth_valid));
    end
  endtask

  always @(negedge ck_core) begin
    if (!finished) begin
      core_tick();
    end
  end

  // ck_fab side

  // AHB transfer list, run back to back by ahb_run
  localparam int XFER_MAX = 16;
  int          xfer_count = 0;
  bit          xfer_write        [XFER_MAX];
  logic [11:0] xfer_address      [XFER_MAX];
  logic [31:0] xfer_wdata        [XFER_MAX];
  logic [2:0]  xfer_size         [XFER_MAX];
  bit          xfer_select       [XFER_MAX];
  logic [1:0]  xfer_trans        [XFER_MAX];
  int          xfer_expect_waits [XFER_MAX];
  bit          xfer_expect_error [XFER_MAX];
  logic [31:0] xfer_rdata        [XFER_MAX];
  int          xfer_waits        [XFER_MAX];
  bit          xfer_error_early  [XFER_MAX];
  bit          release_fab_first = 1'b0;
  bit          release_core_first = 1'b0;

  // register state behind irq as far as the bench knows it
  bit          irq_watch = 1'b0;
  bit          events_exact = 1'b0;
  logic [3:0]  irq_enable_model = '0;
  logic [3:0]  events_model = '0;
  int          irq_settle = 0;

  // queue one transfer; expect_waits -1 accepts any wait up to the limit
  task automatic xfer_add(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input int expect_waits = 0, input logic [2:0] size = 3'd2, input bit expect_error = 1'b0,
                          input bit select = 1'b1, input logic [1:0] trans = HTRANS_NONSEQ);
    xfer_write[xfer_count] = write;
    xfer_address[xfer_count] = address;
    xfer_wdata[xfer_count] = wdata;
    xfer_size[xfer_count] = size;
    xfer_select[xfer_count] = select;
    xfer_trans[xfer_count] = trans;
    xfer_expect_waits[xfer_count] = expect_waits;
    xfer_expect_error[xfer_count] = expect_error;
    xfer_rdata[xfer_count] = '0;
    xfer_waits[xfer_count] = 0;
    xfer_error_early[xfer_count] = 1'b0;
    xfer_count++;
  endtask

  function automatic string xfer_name(input int index);
    return $sformatf("%s 0x%03h (transfer %0d of %0d)", xfer_write[index] ? "write" : "read", xfer_address[index],
                     index + 1, xfer_count);
  endfunction

  // judge a transfer whose data phase ends at the coming edge
  task automatic xfer_complete(input int index, input logic response);
    xfer_rdata[index] = ahb_hrdata;
    if (xfer_expect_error[index]) begin
      if (!response || !xfer_error_early[index] || xfer_waits[index] != 1) begin
        fail($sformatf("%s size %0d: expected a two-cycle ERROR, seen hresp %b after %0d wait states (first cycle hresp %b)",
                       xfer_name(index), xfer_size[index], response, xfer_waits[index], xfer_error_early[index]));
      end
      return;
    end
    if (response || xfer_error_early[index]) begin
      fail($sformatf("%s: expected OKAY, seen hresp ERROR", xfer_name(index)));
    end
    if (xfer_expect_waits[index] >= 0 && xfer_waits[index] != xfer_expect_waits[index]) begin
      fail($sformatf("%s: expected %0d wait states, seen %0d", xfer_name(index), xfer_expect_waits[index],
                     xfer_waits[index]));
    end

    // follow IRQ_ENABLE and EVENTS
    if (xfer_write[index] && xfer_address[index] == REG_IRQ_ENABLE) begin
      irq_enable_model = xfer_wdata[index][3:0];
      irq_settle = 2;
    end else if (xfer_write[index] && xfer_address[index] == REG_EVENTS) begin
      events_model &= ~xfer_wdata[index][3:0];
      irq_settle = 2;
    end else if (!xfer_write[index] && xfer_address[index] == REG_EVENTS) begin
      events_model = ahb_hrdata[3:0];
      irq_settle = 2;
    end
  endtask

  // Check irq in every ck_fab cycle, two cycles after the bench last changed or read the registers
  // behind it. The core can set an event at any time, so irq is held low only while no event is
  // enabled or while the run knows that no event can arrive.
  always @(negedge ck_fab) begin
    if (irq_watch && !finished) begin
      if (irq_settle > 0) begin
        irq_settle--;
      end else if ((events_model & irq_enable_model) != 0 && irq !== 1'b1) begin
        fail($sformatf("irq %b with EVENTS %h and IRQ_ENABLE %h", irq, events_model, irq_enable_model));
      end else if ((events_model & irq_enable_model) == 0 && (events_exact || irq_enable_model == 0)
                   && irq !== 1'b0) begin
        fail($sformatf("irq %b with EVENTS %h%s and IRQ_ENABLE %h", irq, events_model, events_exact ? "" : " or more",
                       irq_enable_model));
      end
    end
  end

  // run the queued transfers back to back, driven and sampled at the falling edge of ck_fab
  task automatic ahb_run();
    int next;
    int data;
    logic ready;
    logic response;
    next = 0;
    data = -1;

    @(negedge ck_fab);
    if (release_fab_first) begin
      release_fab_first = 1'b0;
      rst_fab_n = 1'b1;
      note("rst_fab_n released, first transfer in this cycle");
    end
    if (release_core_first) begin
      while (near_core_edge()) begin
        @(negedge ck_fab);
      end
      release_core_first = 1'b0;
      rst_core_n = 1'b1;
      note("rst_core_n released, first transfer in this cycle");
    end

    forever begin
      // drive the address phase
      if (next < xfer_count) begin
        ahb_hsel = xfer_select[next];
        ahb_haddr = xfer_address[next];
        ahb_htrans = xfer_trans[next];
        ahb_hwrite = xfer_write[next];
        ahb_hsize = xfer_size[next];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = HTRANS_IDLE;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'd2;
      end

      // drive the write data of the data phase
      if (data >= 0 && xfer_write[data]) begin
        ahb_hwdata = xfer_wdata[data];
      end else begin
        ahb_hwdata = $urandom;
      end

      // sample the slave
      ready = ahb_hreadyout;
      response = ahb_hresp;
      if (data >= 0) begin
        if (ready === 1'b1) begin
          xfer_complete(data, response);
        end else if (ready === 1'b0) begin
          xfer_waits[data]++;
          if (response === 1'b1) begin
            xfer_error_early[data] = 1'b1;
          end
          if (xfer_waits[data] > AHB_WAIT_LIMIT) begin
            fail($sformatf("%s: hreadyout low for %0d cycles", xfer_name(data), AHB_WAIT_LIMIT));
            return;
          end
        end else begin
          fail($sformatf("%s: hreadyout unknown", xfer_name(data)));
          return;
        end
      end else if (ready !== 1'b1 || response !== 1'b0) begin
        fail($sformatf("no transfer in its data phase, yet hreadyout %b hresp %b", ready, response));
        return;
      end

      // advance the pipeline
      if (ready === 1'b1) begin
        if (next < xfer_count) begin
          data = (xfer_select[next] && xfer_trans[next][1]) ? next : -1;
          next++;
        end else begin
          data = -1;
        end
        if (next >= xfer_count && data < 0) begin
          break;
        end
      end
      @(negedge ck_fab);
    end
    xfer_count = 0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value, input int expect_waits = 0);
    xfer_count = 0;
    xfer_add(1'b1, address, value, expect_waits);
    ahb_run();
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    xfer_count = 0;
    xfer_add(1'b0, address, '0);
    ahb_run();
    value = xfer_rdata[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                 input string what);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read 0x%03h gave %h, expected %h under mask %h", what, address, value, expected, mask));
    end
  endtask

  // read every register back to back, each without a wait state
  task automatic read_all_registers(input logic [31:0] config_value, input logic [31:0] status, input string what,
                                    input bit check_symbols = 1'b1);
    logic [11:0] address [10] = '{REG_ID, REG_CONFIG, REG_CARRIERS, REG_PERIOD, REG_COMMAND, REG_STATUS, REG_EVENTS,
                                  REG_IRQ_ENABLE, REG_SYMBOLS, 12'h024};
    logic [31:0] expected [10];
    logic [31:0] mask [10];
    expected = '{ID_VALUE, config_value, 32'((last_carrier << 16) | first_carrier), 32'(symbol_period), 0, status,
                 32'(events_model), 32'(irq_enable_model), 0, 0};
    mask = '{'1, '1, '1, '1, '1, '1, ~EVENT_FRAME_CUT, '1, check_symbols ? '1 : '0, '1};
    xfer_count = 0;
    for (int r = 0; r < 10; r++) begin
      xfer_add(1'b0, address[r], '0, 0);
    end
    ahb_run();
    for (int r = 0; r < 10; r++) begin
      if ((xfer_rdata[r] & mask[r]) !== (expected[r] & mask[r])) begin
        fail($sformatf("%s: read 0x%03h gave %h, expected %h under mask %h", what, address[r], xfer_rdata[r],
                       expected[r], mask[r]));
      end
    end
    note($sformatf("%s: all registers read without a wait state, STATUS %h EVENTS %h", what, xfer_rdata[5],
                   xfer_rdata[6]));
  endtask

  // poll STATUS until its masked value matches
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int reads, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < reads; attempt++) begin
      ahb_read(REG_STATUS, value);
      if ((value & mask) == expected) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS stayed %h after %0d reads, expected %h under mask %h", what, value, reads, expected, mask));
  endtask

  // Wait until the set sent after a reset is acknowledged. BUSY can read 0 for a few cycles after
  // CORE_RESET falls and before the resend opens, so poll BUSY only after a margin.
  task automatic wait_resend(input string what);
    wait_status(STATUS_CORE_RESET, 0, 100, what);
    fab_cycles(16);
    wait_status(STATUS_BUSY, 0, 100, what);
  endtask

  // poll STATUS while no symbol can start, requiring PENDING in every read and BUSY clear by the last
  task automatic hold_pending(input int reads, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < reads; attempt++) begin
      ahb_read(REG_STATUS, value);
      if ((value & STATUS_PENDING) == 0) begin
        fail($sformatf("%s: STATUS %h at read %0d of %0d, PENDING fell though no symbol has started", what, value,
                       attempt + 1, reads));
        return;
      end
    end
    if ((value & STATUS_BUSY) != 0) begin
      fail($sformatf("%s: STATUS %h after %0d reads, request still open", what, value, reads));
    end
  endtask

  // poll EVENTS until all given bits are set
  task automatic wait_events(input logic [31:0] bits, input int reads, input string what);
    logic [31:0] value;
    for (int attempt = 0; attempt < reads; attempt++) begin
      ahb_read(REG_EVENTS, value);
      if ((value & bits) == bits) begin
        return;
      end
    end
    fail($sformatf("%s: EVENTS stayed %h after %0d reads, expected bits %h set", what, value, reads, bits));
  endtask

  // irq is registered, so give it a few cycles
  task automatic expect_irq(input logic level, input string what);
    for (int attempt = 0; attempt < 6; attempt++) begin
      @(negedge ck_fab);
      if (irq === level) begin
        return;
      end
    end
    fail($sformatf("%s: irq %b, expected %b", what, irq, level));
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(negedge ck_fab);
  endtask

  // assert the core reset off the ck_core edges
  task automatic assert_core_reset_from_fab();
    @(negedge ck_fab);
    while (near_core_edge()) begin
      @(negedge ck_fab);
    end
    rst_core_n = 1'b0;
    resets_asserted++;
    note("rst_core_n asserted");
  endtask

  // read STATUS in every ck_fab cycle, where a bit of fall_mask must not rise and one of rise_mask must not fall
  task automatic status_burst(input int reads, input logic [31:0] fall_mask, input logic [31:0] rise_mask,
                              input string what);
    xfer_count = 0;
    for (int r = 0; r < reads; r++) begin
      xfer_add(1'b0, REG_STATUS, '0, 0);
    end
    ahb_run();
    for (int r = 1; r < reads; r++) begin
      if ((~xfer_rdata[r - 1] & xfer_rdata[r] & fall_mask) != 0
          || (xfer_rdata[r - 1] & ~xfer_rdata[r] & rise_mask) != 0) begin
        fail($sformatf("%s: STATUS %h then %h at reads %0d and %0d", what, xfer_rdata[r - 1], xfer_rdata[r], r, r + 1));
      end
    end
  endtask

  // hold the core reset, then release it with STATUS reads from the first ck_fab cycle on
  task automatic release_core_reset(input int hold_edges);
    while (reset_assert_edges < hold_edges) begin
      @(negedge ck_fab);
    end
    release_core_first = 1'b1;
    status_burst(12, STATUS_CORE_RESET, 0, "release of the core reset");
    if ((xfer_rdata[0] & STATUS_CORE_RESET) == 0) begin
      fail($sformatf("STATUS %h in the first cycle after the core reset release, expected CORE_RESET", xfer_rdata[0]));
    end
  endtask

  // write the case set and apply it at a time when no symbol can start
  task automatic program_set(input int constellation_value, input int iterations_value);
    xfer_count = 0;
    xfer_add(1'b1, REG_CONFIG, 32'((iterations_value << 4) | constellation_value));
    xfer_add(1'b1, REG_CARRIERS, 32'((last_carrier << 16) | first_carrier));
    xfer_add(1'b1, REG_PERIOD, 32'(symbol_period));
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, -1);
    ahb_run();
    hold_pending(20, "apply of the case set");
  endtask

  // flush once the last sample of a symbol is in
  task automatic flush_after_symbol(input int symbol, input logic [31:0] command = COMMAND_FLUSH);
    while (sample_symbol <= symbol) begin
      @(negedge ck_fab);
    end
    ahb_write(REG_COMMAND, command, -1);
    wait_status(STATUS_BUSY, 0, 100, $sformatf("flush after symbol %0d", symbol));
    note($sformatf("flush after symbol %0d taken by the core", symbol));
  endtask

  // setup

  task automatic file_must_exist(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s not found", name));
    end else begin
      $fclose(handle);
    end
  endtask

  task automatic load_case();
    string folder;
    int symbols;
    int frames;
    int length;
    folder = {"tests/cases/", test_name, "/"};
    file_must_exist({folder, "samples.hex"});
    file_must_exist({folder, "paths.hex"});
    file_must_exist({folder, "expected.hex"});
    if (finished) begin
      return;
    end

    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      sample_mem[i] = '1;
    end
    for (int i = 0; i < PATH_DEPTH; i++) begin
      path_mem[i] = '1;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_mem[i] = '1;
    end
    $readmemh({folder, "samples.hex"}, sample_mem);
    $readmemh({folder, "paths.hex"}, path_mem);
    $readmemh({folder, "expected.hex"}, expect_mem);

    // count samples and symbols
    symbols = 0;
    while (sample_count < SAMPLE_DEPTH && sample_mem[sample_count] != '1) begin
      symbols += int'(sample_mem[sample_count][24]);
      sample_count++;
    end

    // count lists and their lengths
    length = 0;
    while (path_count < PATH_DEPTH && path_mem[path_count] != '1) begin
      length++;
      if (path_mem[path_count][45]) begin
        if (list_count < MAX_SYMBOLS) begin
          list_length[list_count] = length;
        end
        list_count++;
        length = 0;
      end
      path_count++;
    end

    // count expected frames
    frames = 0;
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count] != '1) begin
      frames += int'(expect_mem[expect_count][48]);
      expect_count++;
    end

    note($sformatf("case %s: %0d samples in %0d symbols, %0d path entries in %0d lists, %0d carriers in %0d frames",
                   test_name, sample_count, symbols, path_count, list_count, expect_count, frames));
    if (symbols != symbols_in_case || sample_mem[sample_count - 1][24] !== 1'b1) begin
      fail($sformatf("samples.hex holds %0d whole symbols, the run sends %0d", symbols, symbols_in_case));
    end
    if (list_count != symbols_in_case || length != 0) begin
      fail($sformatf("paths.hex holds %0d whole lists, the run sends %0d", list_count, symbols_in_case));
    end
    if (frames != frames_in_case || expect_count != frames * (last_carrier - first_carrier + 1)) begin
      fail($sformatf("expected.hex holds %0d carriers in %0d frames, the run expects %0d frames of %0d", expect_count,
                     frames, frames_in_case, last_carrier - first_carrier + 1));
    end
    for (int list = 0; list < list_count && list < MAX_SYMBOLS; list++) begin
      if (list_length[list] > 256) begin
        fail($sformatf("list %0d of paths.hex has %0d entries, more than 256", list, list_length[list]));
      end
    end
  endtask

  // per-run settings and cycle estimates
  task automatic choose_run();
    case_run = 1'b1;
    if (test_name == "workload") begin
      constellation = 3;
      iterations = 3;
      symbols_in_case = 4;
      frames_in_case = 3;
      frames_needed = 2;
      first_iterations = 0;
      lists_ahead = 1'b1;
      cycle_estimate = 8192 + symbol_cycles(256, 0) + symbol_cycles(256, 3);
    end else if (test_name == "qpsk" || test_name == "qam16" || test_name == "qam64") begin
      constellation = test_name == "qpsk" ? 0 : test_name == "qam16" ? 1 : 2;
      iterations = 1;
      symbols_in_case = 2;
      frames_in_case = 2;
      flush_after[0] = 1;
      cycle_estimate = 8192 + 2 * symbol_cycles(16, 1);
    end else if (test_name == "stalls") begin
      constellation = 3;
      iterations = 1;
      symbols_in_case = 3;
      frames_in_case = 3;
      flush_after[0] = 2;
      random_stalls = 1'b1;
      cycle_estimate = 16384 + 3 * (symbol_cycles(16, 1) + 6817);
    end else if (test_name == "lists") begin
      constellation = 2;
      iterations = 1;
      symbols_in_case = 4;
      frames_in_case = 4;
      flush_after[0] = 3;
      cycle_estimate = 8192 + symbol_cycles(48, 1) + symbol_cycles(16, 1) + symbol_cycles(32, 1)
                       + symbol_cycles(40, 1);
    end else if (test_name == "core_reset") begin
      constellation = 1;
      iterations = 0;
      symbols_in_case = 8;
      frames_in_case = 4;
      flush_after[0] = 3;
      flush_after[1] = 7;
      lists_ahead = 1'b1;
      sample_hold_symbol = 4;
      sample_reset_symbol[0] = 1;
      sample_reset_symbol[1] = 5;
      path_pause_list = 1;
      discard_after_frames = 2;
      cycle_estimate = 4 * 8192 + 4 * symbol_cycles(32, 0);
    end else if (test_name == "fab_reset") begin
      constellation = 0;
      iterations = 1;
      symbols_in_case = 3;
      frames_in_case = 3;
      flush_after[0] = 2;
      cycle_estimate = 8192 + 2 * symbol_cycles(16, 1) + symbol_cycles(32, 1);
    end else if (test_name == "flush") begin
      constellation = 1;
      iterations = 0;
      symbols_in_case = 6;
      frames_in_case = 6;
      flush_after[0] = 3;
      flush_after[1] = 5;
      sample_hold_symbol = 4;
      cycle_estimate = 8192 + 6 * symbol_cycles(8, 0);
    end else if (test_name == "framing") begin
      framing_run = 1'b1;
      constellation = 0;
      iterations = 0;
      symbols_in_case = 5;
      frames_in_case = 3;
      flush_after[0] = 4;
      cycle_estimate = 8192 + 5001 + 3 * symbol_cycles(8, 0);
    end else if (test_name == "config") begin
      constellation = 1;
      iterations = 1;
      first_carrier = 1000;
      last_carrier = 7000;
      symbols_in_case = 2;
      frames_in_case = 2;
      flush_after[0] = 1;
      cycle_estimate = 8192 + 2 * symbol_cycles(16, 1);
    end else if (test_name == "registers") begin
      case_run = 1'b0;
      lists_ahead = 1'b1;
      cycle_estimate = 40000;
    end else begin
      fail($sformatf("unknown run '%s'", test_name));
    end
    if (frames_needed == 0) begin
      frames_needed = frames_in_case;
    end
    for (int frame = 0; frame < MAX_FRAMES; frame++) begin
      frame_symbol[frame] = frame;
    end
    if (test_name == "core_reset") begin
      frame_symbol[0] = 2;
      frame_symbol[1] = 3;
      frame_symbol[2] = 6;
      frame_symbol[3] = 7;
    end else if (test_name == "framing") begin
      frame_symbol[1] = 2;
      frame_symbol[2] = 4;
    end
    cycle_limit = 2 * cycle_estimate + 100000;
  endtask

  // power-on reset of both domains
  task automatic power_on();
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    resets_asserted = 1;
    fab_cycles(8);
    rst_fab_n = 1'b1;
    fab_cycles(2);
    while (near_core_edge()) begin
      @(negedge ck_fab);
    end
    rst_core_n = 1'b1;
    irq_watch = 1'b1;
    note("both resets released");
    fab_cycles(2);
    expect_register(REG_ID, ID_VALUE, '1, "ID after reset");
    wait_resend("set sent after reset");
  endtask

  // case runs

  task automatic case_scenario();
    logic [31:0] value;

    program_set(constellation, first_iterations >= 0 ? first_iterations : iterations);

    // enable the interrupt of the event that the run raises, or of one that it must not raise
    if (test_name == "workload") begin
      ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN);
    end else if (test_name == "framing") begin
      ahb_write(REG_IRQ_ENABLE, EVENT_FRAMING);
    end else if (test_name == "core_reset") begin
      ahb_write(REG_IRQ_ENABLE, EVENT_FRAME_CUT);
    end else if (test_name == "fab_reset") begin
      ahb_write(REG_IRQ_ENABLE, EVENT_OVERFLOW);
    end
    note("streams start");
    streams_on = 1'b1;

    if (test_name == "workload") begin
      // Raise the iterations to three once symbol 0 has taken its set. Symbol 1 then follows a symbol
      // without iterations, and the time between the two last carriers is a full symbol all the same.
      while (path_list < 2) begin
        @(negedge ck_fab);
      end
      wait_status(STATUS_PENDING, 0, 400, "set without iterations taken by symbol 0");
      program_set(constellation, iterations);
      if (frames_checked != 0 || carriers_seen != 0) begin
        fail("symbol 0 left before the set with three iterations was applied");
      end
      note($sformatf("set with %0d iterations applied at ck_core cycle %0d, pending for symbol 1", iterations, cycle));
    end else if (test_name == "core_reset") begin
      // wait for reset A at sample 4000 of symbol 1, list 1 half sent
      while (resets_asserted < 2) begin
        @(negedge ck_fab);
      end
      wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 50, "STATUS.CORE_RESET during reset A");

      // apply twice while the core is held in reset, the case's own set last
      xfer_count = 0;
      xfer_add(1'b1, REG_CONFIG, 32'h0000_0000);
      xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
      xfer_add(1'b1, REG_CONFIG, 32'((iterations << 4) | constellation));
      xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
      xfer_add(1'b0, REG_STATUS, '0, 1);
      ahb_run();
      if (xfer_rdata[4] !== (STATUS_CORE_RESET | STATUS_PENDING)) begin
        fail($sformatf("STATUS after applies in core reset: %h, expected CORE_RESET and PENDING only (%h)",
                       xfer_rdata[4], STATUS_CORE_RESET | STATUS_PENDING));
      end
      read_all_registers(32'((iterations << 4) | constellation), STATUS_CORE_RESET | STATUS_PENDING,
                         "registers in reset A");
      release_core_reset(100);

      // let symbols 2 and 3 out before 4 goes in
      flush_after_symbol(3);
      while (frames_checked < 2) begin
        @(negedge ck_fab);
      end
      expect_register(REG_STATUS, 0, '1, "STATUS with symbols 2 and 3 out");

      // apply with the core idle, which must stay pending until symbol 4 is processed
      ahb_write(REG_COMMAND, COMMAND_APPLY, -1);
      hold_pending(100, "apply between streams");
      sample_hold_symbol = 5;
      note("frames 2 and 3 out, set applied and pending, symbol 4 released");

      // hold symbol 5, so that symbol 4 waits complete for list 5, and check that the set stays pending
      while (sample_symbol < 5 || path_list < 5) begin
        @(negedge ck_fab);
      end
      hold_pending(100, "symbol 4 and list 4 in, list 5 not yet");
      sample_hold_symbol = -1;
      note("symbol 4 waited for list 5 with the set pending, symbol 5 released");

      // check that symbol 4 took the set once list 5 was in
      while (sample_symbol < 5 || (sample_symbol == 5 && sample_offset < 2000)) begin
        @(negedge ck_fab);
      end
      if (sample_symbol != 5 || resets_asserted != 2) begin
        fail($sformatf("symbol %0d sample %0d with %0d resets before the check of symbol 4's set", sample_symbol,
                       sample_offset, resets_asserted));
      end
      expect_register(REG_STATUS, 0, '1, "STATUS once symbol 4 is processed");
      note("set taken by symbol 4");

      // wait for reset B at sample 4000 of symbol 5, list 6 waiting
      while (resets_asserted < 3) begin
        @(negedge ck_fab);
      end
      if (path_list != 6 || !path_offer) begin
        fail($sformatf("reset B came with list %0d entry %0d offered %b, expected list 6 waiting", path_list,
                       path_offset, path_offer));
      end
      wait_status(STATUS_CORE_RESET, STATUS_CORE_RESET, 50, "STATUS.CORE_RESET during reset B");
      release_core_reset(100);
      flush_after_symbol(7);
    end else if (test_name == "fab_reset") begin
      // Pulse the fabric reset while symbol 0 is processed, list 1 is complete and symbol 2 has not
      // started. A stray stream boundary after the reset would then cut symbol 1 from list 2.
      while (sample_symbol < 1 || path_list < 2 || (sample_symbol == 1 && sample_offset < 2000)) begin
        @(negedge ck_fab);
      end
      if (sample_symbol != 1) begin
        fail($sformatf("list 1 complete only at symbol %0d sample %0d, too late for the fabric reset", sample_symbol,
                       sample_offset));
      end
      expect_register(REG_STATUS, 0, STATUS_PENDING, "STATUS before the fabric reset, set taken by symbol 0");
      @(negedge ck_fab);
      rst_fab_n = 1'b0;
      irq_enable_model = '0;
      events_model = '0;
      irq_settle = 2;
      note($sformatf("rst_fab_n asserted at sample %0d of symbol 1, list %0d next", sample_offset, path_list));
      fab_cycles(5);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("in fabric reset: hreadyout %b hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
      end

      // write and read in the first cycles after release
      release_fab_first = 1'b1;
      xfer_count = 0;
      xfer_add(1'b1, REG_CONFIG, 32'((iterations << 4) | constellation));
      xfer_add(1'b0, REG_CONFIG, '0, 1);
      ahb_run();
      if (xfer_rdata[1] !== 32'((iterations << 4) | constellation)) begin
        fail($sformatf("CONFIG read right after the first write after fabric reset: %h, expected %h", xfer_rdata[1],
                       (iterations << 4) | constellation));
      end
      expect_register(REG_IRQ_ENABLE, 0, '1, "IRQ_ENABLE after fabric reset");
      expect_register(REG_CARRIERS, CARRIERS_RESET, '1, "CARRIERS after fabric reset");
      expect_register(REG_PERIOD, PERIOD_RESET, '1, "PERIOD after fabric reset");
      program_set(constellation, iterations);
      if (sample_symbol != 1 || frames_checked != 0) begin
        fail($sformatf("set rewritten only at symbol %0d sample %0d with %0d frames out, expected within symbol 1",
                       sample_symbol, sample_offset, frames_checked));
      end
      note($sformatf("set rewritten and applied by sample %0d of symbol 1", sample_offset));
      flush_after_symbol(2);
    end else if (test_name == "flush") begin
      // end stream A at symbol 3 and start stream B at symbol 4
      flush_after_symbol(3);
      sample_hold_symbol = -1;
      flush_after_symbol(5);
    end else if (test_name == "config") begin
      // apply twice once symbol 0 is leaving, so the second waits for the first
      while (carriers_seen == 0) begin
        @(negedge ck_fab);
      end
      xfer_count = 0;
      xfer_add(1'b1, REG_CONFIG, 32'((1 << 4) | 0));
      xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, -1);
      xfer_add(1'b1, REG_CONFIG, 32'((1 << 4) | 2));
      xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, -1);
      xfer_add(1'b0, REG_STATUS, '0, 1);
      ahb_run();
      note($sformatf("applied QPSK then 64-QAM during frame 0; second apply waited %0d cycles",
                     xfer_waits[3]));
      if ((xfer_rdata[4] & STATUS_PENDING) == 0) begin
        fail($sformatf("STATUS right after apply: %h, expected PENDING set", xfer_rdata[4]));
      end

      // flush alone, which must leave the 64-QAM set pending for symbol 1
      flush_after_symbol(1);
      hold_pending(20, "flush after the applies");
      if (frames_checked != 0) begin
        fail("frame 0 out before the pending set was checked");
      end
    end else if (test_name == "qam64") begin
      // apply and flush in one write while symbol 0 is processed, so the set waits for symbol 1
      flush_after_symbol(1, COMMAND_APPLY | COMMAND_FLUSH);
      hold_pending(20, "apply with the flush after symbol 1");
      if (frames_checked != 0) begin
        fail("frame 0 out before the pending set was checked");
      end
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (flush_after[i] >= 0) begin
          flush_after_symbol(flush_after[i]);
        end
      end
    end

    // wait for every frame, then a quiet tail
    while (frames_checked < frames_needed) begin
      @(negedge ck_fab);
    end
    while (cycle < frame_end_cycle[frames_needed - 1] + 2000) begin
      @(negedge ck_fab);
    end
    note($sformatf("%0d frames checked, no carrier in the 2000 cycles after", frames_checked));
    note($sformatf("cycles held by back-pressure: smp %0d, pth %0d, car %0d", sample_waits, path_waits, carrier_waits));

    // print the figures
    if (test_name == "workload") begin
      $display("FIGURE symbol_cycles %0d", frame_end_cycle[1] - frame_end_cycle[0]);
      $display("FIGURE iterations %0d", iterations);
      $display("FIGURE paths %0d", list_length[1]);
      $display("FIGURE measured_start_ns %0d", longint'(frame_end_time[0]));
      $display("FIGURE measured_end_ns %0d", longint'(frame_end_time[1]));
    end

    // check events, status and symbol count
    ahb_read(REG_EVENTS, value);
    note($sformatf("EVENTS %h", value));
    if (test_name == "workload" && (value & EVENT_OVERRUN) == 0) begin
      fail($sformatf("EVENTS %h: OVERRUN not set, though the inputs outran the block", value));
    end
    if (test_name == "framing" && (value & EVENT_FRAMING) == 0) begin
      fail($sformatf("EVENTS %h: FRAMING not set", value));
    end
    if (test_name != "framing" && (value & EVENT_FRAMING) != 0) begin
      fail($sformatf("EVENTS %h: FRAMING set, though every symbol was whole", value));
    end
    if ((value & EVENT_OVERFLOW) != 0) begin
      fail($sformatf("EVENTS %h: OVERFLOW set, though no list was longer than 256", value));
    end
    if (test_name == "core_reset" && (value & EVENT_FRAME_CUT) == 0) begin
      fail($sformatf("EVENTS %h: FRAME_CUT not set after the core resets", value));
    end
    read_all_registers(32'((iterations << 4) | (test_name == "config" ? 2 : constellation)), 0, "registers at the end",
                       1'b0);
    ahb_read(REG_SYMBOLS, value);
    note($sformatf("SYMBOLS %0d", value));
    if (test_name != "core_reset" && test_name != "fab_reset" && value != 32'(frames_checked)) begin
      fail($sformatf("SYMBOLS %0d, expected %0d", value, frames_checked));
    end
    expect_irq(|(events_model & irq_enable_model), $sformatf("irq at the end with EVENTS %h and IRQ_ENABLE %h",
                                                              events_model, irq_enable_model));

    // clear the enabled event once no symbol is left to raise another
    if (test_name != "workload" && irq_enable_model != 0) begin
      ahb_write(REG_EVENTS, 32'(irq_enable_model));
      events_exact = 1'b1;
      expect_irq(1'b0, "irq after clearing the enabled event");
      fab_cycles(8);
    end
  endtask

  // register run

  task automatic registers_scenario();
    logic [11:0] rw_address [4] = '{REG_CONFIG, REG_CARRIERS, REG_PERIOD, REG_IRQ_ENABLE};
    logic [31:0] rw_mask    [4] = '{32'h0000_0033, 32'h1FFF_1FFF, 32'h0000_3FFF, 32'h0000_000F};
    logic [31:0] rw_reset   [4] = '{CONFIG_RESET, CARRIERS_RESET, PERIOD_RESET, 32'h0};
    logic [31:0] patterns   [4] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000};
    logic [11:0] unmapped   [4] = '{12'h024, 12'h040, 12'h400, 12'hFFC};
    logic [31:0] value;

    // check reset values
    for (int r = 0; r < 4; r++) begin
      expect_register(rw_address[r], rw_reset[r], '1, "reset value");
    end
    expect_register(REG_COMMAND, 0, '1, "COMMAND reads 0");
    expect_register(REG_STATUS, STATUS_PENDING, '1, "STATUS after reset, set sent and not yet active");
    expect_register(REG_EVENTS, 0, '1, "EVENTS after reset");
    expect_register(REG_SYMBOLS, 0, '1, "SYMBOLS after reset");
    if (irq !== 1'b0) begin
      fail($sformatf("irq %b after reset", irq));
    end
    note("reset values checked");

    // write and read back every read-write register
    for (int r = 0; r < 4; r++) begin
      for (int p = 0; p < 4; p++) begin
        ahb_write(rw_address[r], patterns[p]);
        expect_register(rw_address[r], patterns[p] & rw_mask[r], '1, "read back");
      end
      ahb_write(rw_address[r], rw_reset[r]);
    end
    note("read-write registers checked");

    // check that read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_SYMBOLS, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_register(REG_SYMBOLS, 0, '1, "SYMBOLS after a write");
    expect_register(REG_STATUS, STATUS_PENDING, '1, "STATUS after a write");

    // check that unmapped addresses read 0 and take no write
    for (int u = 0; u < 4; u++) begin
      expect_register(unmapped[u], 0, '1, "unmapped address");
      ahb_write(unmapped[u], 32'hFFFF_FFFF);
      expect_register(unmapped[u], 0, '1, "unmapped address after a write");
    end
    for (int r = 0; r < 4; r++) begin
      expect_register(rw_address[r], rw_reset[r], '1, "after writes to unmapped addresses");
    end
    note("read-only and unmapped addresses checked");

    // check ERROR and no write on narrow and wide transfers
    for (int size = 0; size < 4; size++) begin
      if (size != 2) begin
        xfer_count = 0;
        xfer_add(1'b1, REG_CONFIG, 32'h0000_0000, 1, 3'(size), 1'b1);
        ahb_run();
        xfer_add(1'b0, REG_CONFIG, '0, 1, 3'(size), 1'b1);
        ahb_run();
        expect_register(REG_CONFIG, CONFIG_RESET, '1, $sformatf("CONFIG after a write of size %0d", size));
      end
    end

    // check that deselected and idle transfers write nothing
    xfer_count = 0;
    xfer_add(1'b1, REG_CONFIG, 32'h0, 0, 3'd2, 1'b0, 1'b0);
    xfer_add(1'b1, REG_CONFIG, 32'h0, 0, 3'd2, 1'b0, 1'b1, HTRANS_IDLE);
    xfer_add(1'b0, REG_CONFIG, '0);
    ahb_run();
    if (xfer_rdata[2] !== CONFIG_RESET) begin
      fail($sformatf("CONFIG %h after deselected and idle writes, expected %h", xfer_rdata[2], CONFIG_RESET));
    end
    note("ERROR responses, deselected and idle transfers checked");

    // read straight after writes, expecting one wait state and the new value
    xfer_count = 0;
    xfer_add(1'b1, REG_CONFIG, 32'h0000_0021);
    xfer_add(1'b0, REG_CONFIG, '0, 1);
    xfer_add(1'b1, REG_CARRIERS, 32'h1234_0567);
    xfer_add(1'b0, REG_CARRIERS, '0, 1);
    xfer_add(1'b1, REG_PERIOD, 32'h0000_2800);
    xfer_add(1'b0, REG_CONFIG, '0, 1);
    xfer_add(1'b0, REG_PERIOD, '0, 0);
    xfer_add(1'b1, REG_IRQ_ENABLE, 32'h0000_0000);
    xfer_add(1'b1, REG_IRQ_ENABLE, 32'h0000_0000);
    xfer_add(1'b0, REG_IRQ_ENABLE, '0, 1);
    ahb_run();
    if (xfer_rdata[1] !== 32'h21 || xfer_rdata[3] !== 32'h1234_0567 || xfer_rdata[5] !== 32'h21
        || xfer_rdata[6] !== 32'h2800 || xfer_rdata[9] !== 32'h0) begin
      fail($sformatf("reads after writes gave CONFIG %h CARRIERS %h CONFIG %h PERIOD %h IRQ_ENABLE %h",
                     xfer_rdata[1], xfer_rdata[3], xfer_rdata[5], xfer_rdata[6], xfer_rdata[9]));
    end
    for (int r = 0; r < 4; r++) begin
      ahb_write(rw_address[r], rw_reset[r]);
    end
    note("read after write checked");

    // read STATUS.PENDING right after an apply
    wait_status(STATUS_BUSY, 0, 50, "no request open");
    xfer_count = 0;
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
    xfer_add(1'b0, REG_STATUS, '0, 1);
    ahb_run();
    if ((xfer_rdata[1] & STATUS_PENDING) == 0) begin
      fail($sformatf("STATUS right after an apply: %h, expected PENDING set", xfer_rdata[1]));
    end
    hold_pending(150, "apply with no traffic");
    note("PENDING held for 300 ck_fab cycles after an apply");

    // apply while a request is open, which waits and then completes
    xfer_count = 0;
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, -1);
    xfer_add(1'b0, REG_STATUS, '0, 1);
    ahb_run();
    if (xfer_waits[1] == 0) begin
      fail("second apply with the first request open completed without a wait state");
    end
    if ((xfer_rdata[2] & STATUS_PENDING) == 0) begin
      fail($sformatf("STATUS after the second apply: %h, expected PENDING set", xfer_rdata[2]));
    end
    note($sformatf("second apply waited %0d cycles for the first", xfer_waits[1]));
    wait_status(STATUS_BUSY, 0, 50, "both applies acknowledged");

    // raise FRAMING and OVERFLOW with an early smp_last and a list of 257 entries
    ahb_write(REG_EVENTS, 32'hF);
    expect_register(REG_EVENTS, 0, '1, "EVENTS after clearing");
    streams_on = 1'b1;
    wait_events(EVENT_FRAMING | EVENT_OVERFLOW, 400, "early smp_last and long list");
    expect_register(REG_EVENTS, EVENT_FRAMING | EVENT_OVERFLOW, '1, "EVENTS after the framing error and overflow");
    events_exact = 1'b1;
    expect_irq(1'b0, "irq with IRQ_ENABLE clear");

    // follow irq through IRQ_ENABLE and single-bit clears
    ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN | EVENT_FRAME_CUT);
    expect_irq(1'b0, "irq with OVERRUN and FRAME_CUT enabled");
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    expect_irq(1'b1, "irq with every event enabled");
    ahb_write(REG_IRQ_ENABLE, EVENT_OVERRUN);
    expect_irq(1'b0, "irq with only OVERRUN enabled");
    ahb_write(REG_IRQ_ENABLE, EVENT_FRAMING);
    expect_irq(1'b1, "irq with FRAMING enabled");
    ahb_write(REG_EVENTS, EVENT_OVERRUN);
    expect_register(REG_EVENTS, EVENT_FRAMING | EVENT_OVERFLOW, '1, "EVENTS after clearing a clear bit");
    expect_irq(1'b1, "irq after clearing another bit");
    ahb_write(REG_EVENTS, EVENT_FRAMING);
    expect_register(REG_EVENTS, EVENT_OVERFLOW, '1, "EVENTS after clearing FRAMING");
    expect_irq(1'b0, "irq after clearing FRAMING");
    ahb_write(REG_IRQ_ENABLE, EVENT_OVERFLOW);
    expect_irq(1'b1, "irq with OVERFLOW enabled");
    ahb_write(REG_EVENTS, 32'h0);
    expect_register(REG_EVENTS, EVENT_OVERFLOW, '1, "EVENTS after writing 0");
    ahb_write(REG_EVENTS, EVENT_OVERFLOW);
    expect_irq(1'b0, "irq after clearing OVERFLOW");
    expect_register(REG_EVENTS, 0, '1, "EVENTS after clearing OVERFLOW");
    note("events, RW1C and irq checked");

    // enable every event, so that irq rises with FRAME_CUT
    events_exact = 1'b0;
    ahb_write(REG_IRQ_ENABLE, 32'hF);

    // close an open request with a core reset, with STATUS read in every cycle around the assertion
    ahb_write(REG_COMMAND, COMMAND_APPLY, 0);
    assert_core_reset_from_fab();
    status_burst(16, STATUS_BUSY, STATUS_CORE_RESET | STATUS_PENDING, "assertion of the core reset");
    wait_status(STATUS_CORE_RESET | STATUS_BUSY | STATUS_PENDING, STATUS_CORE_RESET | STATUS_PENDING, 50,
                "request closed by the core reset");

    // apply while the core is in reset, which completes at once
    xfer_count = 0;
    xfer_add(1'b1, REG_CONFIG, 32'h0000_0001);
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
    xfer_add(1'b0, REG_STATUS, '0, 1);
    xfer_add(1'b1, REG_CONFIG, 32'h0000_0012);
    xfer_add(1'b1, REG_COMMAND, COMMAND_APPLY, 0);
    xfer_add(1'b0, REG_STATUS, '0, 1);
    ahb_run();
    if (xfer_rdata[2] !== (STATUS_CORE_RESET | STATUS_PENDING) || xfer_rdata[5] !== (STATUS_CORE_RESET | STATUS_PENDING)) begin
      fail($sformatf("STATUS after applies in core reset: %h and %h, expected %h", xfer_rdata[2], xfer_rdata[5],
                     STATUS_CORE_RESET | STATUS_PENDING));
    end
    fab_cycles(20);
    read_all_registers(32'h12, STATUS_CORE_RESET | STATUS_PENDING, "registers in core reset");
    release_core_reset(60);
    wait_resend("set sent after the core reset");
    hold_pending(50, "set sent after the core reset");
    note("applies in core reset checked");

    // check FRAME_CUT and its interrupt
    wait_events(EVENT_FRAME_CUT, 100, "FRAME_CUT after the core reset");
    expect_irq(1'b1, "irq with FRAME_CUT and every event enabled");
    ahb_write(REG_IRQ_ENABLE, EVENT_FRAMING | EVENT_OVERFLOW);
    expect_irq(1'b0, "irq with FRAME_CUT set and not enabled");
    ahb_write(REG_IRQ_ENABLE, EVENT_FRAME_CUT);
    expect_irq(1'b1, "irq with FRAME_CUT enabled");
    ahb_write(REG_EVENTS, EVENT_FRAME_CUT);
    expect_irq(1'b0, "irq after clearing FRAME_CUT");
    events_exact = 1'b1;
    ahb_write(REG_IRQ_ENABLE, 32'hF);
    fab_cycles(20);
    expect_register(REG_SYMBOLS, 0, '1, "SYMBOLS with no frame out");
    note("FRAME_CUT checked");

    // Cut a symbol with a core reset of one ck_core edge, placed so that the logic is in reset in
    // the cycle after the early smp_last arrives. The reset discards that framing error, so EVENTS
    // must show FRAME_CUT alone.
    events_exact = 1'b0;
    pulse_symbol = 2;
    pulse_offset = PULSE_SAMPLE;
    sample_count = 3 + PULSE_SAMPLE + 1;
    while (resets_asserted < 3) begin
      @(negedge ck_fab);
    end
    wait_events(EVENT_FRAME_CUT, 100, "FRAME_CUT after the one-edge core reset");
    wait_resend("set sent after the one-edge core reset");
    fab_cycles(20);
    expect_register(REG_EVENTS, EVENT_FRAME_CUT, '1, "EVENTS after the one-edge core reset in the cycle of an early smp_last");
    if (sample_pointer != sample_count) begin
      fail($sformatf("%0d of %0d samples sent around the one-edge core reset", sample_pointer, sample_count));
    end
    ahb_write(REG_EVENTS, EVENT_FRAME_CUT);
    events_exact = 1'b1;
    expect_irq(1'b0, "irq after clearing FRAME_CUT of the one-edge core reset");
    note("one-edge core reset checked");
  endtask

  // register run stimulus: an early smp_last, one sample of a new symbol and a 257-entry list
  task automatic registers_streams();
    for (int i = 0; i < SAMPLE_DEPTH; i++) begin
      sample_mem[i] = '1;
    end
    sample_mem[0] = {5'd0, 2'd0, 1'b1, 24'd0};
    sample_mem[1] = {5'd0, 2'd1, 1'b0, 24'h00A_005};
    sample_count = 2;

    // held back for the one-edge core reset: the tail of symbol 1, then symbol 2 cut short
    sample_mem[2] = {5'd0, 2'd1, 1'b1, 24'h00B_006};
    for (int i = 0; i <= PULSE_SAMPLE; i++) begin
      sample_mem[3 + i] = {5'd0, 2'd2, 1'(i == PULSE_SAMPLE), 24'(i * 24'h001_003)};
    end
    for (int i = 0; i < 257; i++) begin
      path_mem[i] = {16'd0, 2'd1, 1'(i == 256), 16'(i), 16'(i), 13'(i)};
    end
    path_count = 257;
    list_length[0] = 257;
  endtask

  // main

  initial begin
    $timeformat(-9, 3, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("run %s, seed %0d, ck_core %0.3f ns, ck_fab 2.857 ns", test_name, seed, core_period));

    choose_run();
    if (!finished && case_run) begin
      load_case();
    end else if (!finished) begin
      registers_streams();
    end
    if (!finished) begin
      note($sformatf("expected about %0d ck_core cycles, watchdog at %0d", cycle_estimate, cycle_limit));
      power_on();
    end
    if (!finished && case_run) begin
      case_scenario();
    end else if (!finished) begin
      registers_scenario();
    end
    note($sformatf("run %s done after %0d ck_core cycles", test_name, cycle));
    pass();
  end

endmodule
