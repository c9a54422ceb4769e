// Register file

module icic_regfile (
  input  logic        clk,
  input  logic        rst_fab_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        irq,

  output logic        req_toggle,
  output logic [45:0] req_set,
  output logic        fab_down,
  output logic        core_down_seen,
  output logic        event_ack,

  input  logic        req_ack,
  input  logic        core_down,
  input  logic        fab_down_seen,
  input  logic        pend_flag,
  input  logic        event_toggle,
  input  logic [8:0]  event_word
);

  localparam logic [9:0] ADDR_ID         = 10'd0;
  localparam logic [9:0] ADDR_CONFIG     = 10'd1;
  localparam logic [9:0] ADDR_CARRIERS   = 10'd2;
  localparam logic [9:0] ADDR_PERIOD     = 10'd3;
  localparam logic [9:0] ADDR_COMMAND    = 10'd4;
  localparam logic [9:0] ADDR_STATUS     = 10'd5;
  localparam logic [9:0] ADDR_EVENTS     = 10'd6;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd7;
  localparam logic [9:0] ADDR_SYMBOLS    = 10'd8;

  localparam logic [31:0] IDENTIFICATION = 32'h1C1C0100;

  localparam logic [1:0]  RESET_CONSTELLATION = 2'd3;
  localparam logic [1:0]  RESET_ITERATIONS    = 2'd3;
  localparam logic [12:0] RESET_FIRST         = 13'd688;
  localparam logic [12:0] RESET_LAST          = 13'd7504;
  localparam logic [13:0] RESET_PERIOD        = 14'd8256;

  // held set fields
  localparam int SET_APPLY = 44;
  localparam int SET_FLUSH = 45;

  logic        fab_rst;
  logic        gated_clk;
  logic        settings_enable;

  // synchronized core side
  logic        req_ack_sync;
  logic        req_ack_delayed;
  logic        core_down_sync;
  logic        fab_down_seen_sync;
  logic        pend_sync;
  logic        pend_delayed;
  logic        event_toggle_sync;
  logic        event_toggle_delayed;

  // link and request state
  logic        link_up;
  logic        resend;
  logic        hold_default;
  logic        launch;
  logic        busy;
  logic        pending;
  logic        start_request;
  logic        core_down_prev;

  // bus state
  logic        access;
  logic        word_size;
  logic [9:0]  address;
  logic        write_phase;
  logic        read_wait;
  logic [9:0]  phase_address;
  logic        write_commit;
  logic        command_write;
  logic        command_wait;
  logic [9:0]  read_address;
  logic [31:0] read_value;

  // registers
  logic [1:0]  constellation;
  logic [1:0]  iterations;
  logic [12:0] first;
  logic [12:0] last;
  logic [13:0] period;
  logic [3:0]  irq_enable;
  logic [3:0]  events;
  logic [15:0] symbols;
  logic        event_new;
  logic [3:0]  event_set;
  logic [3:0]  event_clear;

  assign fab_rst = ~rst_fab_n;

  // synchronize the core side
  icic_sync #(.WIDTH(1)) u_req_ack_sync (
    .clk (clk),
    .d   (req_ack),
    .q   (req_ack_sync)
  );

  icic_sync #(.WIDTH(1)) u_core_down_sync (
    .clk (clk),
    .d   (core_down),
    .q   (core_down_sync)
  );

  icic_sync #(.WIDTH(1)) u_fab_down_seen_sync (
    .clk (clk),
    .d   (fab_down_seen),
    .q   (fab_down_seen_sync)
  );

  icic_sync #(.WIDTH(1)) u_pend_sync (
    .clk (clk),
    .d   (pend_flag),
    .q   (pend_sync)
  );

  icic_sync #(.WIDTH(1)) u_event_sync (
    .clk (clk),
    .d   (event_toggle),
    .q   (event_toggle_sync)
  );

  // Take the toggles and the pending flag one cycle after the down flags, because the core resets
  // them in the same cycle as it raises its down flag.
  always_ff @(posedge clk) begin
    req_ack_delayed      <= req_ack_sync;
    event_toggle_delayed <= event_toggle_sync;
    pend_delayed         <= pend_sync;
  end

  // Reset handshakes with the core. Each side holds its down flag until the other side echoes it,
  // so a reset of either side is seen by both whatever its length, and the toggles restart from 0.
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      fab_down       <= 1'b1;
      core_down_seen <= 1'b0;
    end else begin
      fab_down       <= fab_down & ~fab_down_seen_sync;
      core_down_seen <= core_down_sync;
    end
  end

  assign link_up = ~fab_down & ~fab_down_seen_sync & ~core_down_sync & ~core_down_seen;

  // decode the address phase
  assign access    = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign word_size = ahb_hsize == 3'd2;
  assign address   = ahb_haddr[11:2];

  assign write_commit  = write_phase & ahb_hreadyout;
  assign command_write = write_commit & (phase_address == ADDR_COMMAND) & (|ahb_hwdata[1:0]);

  // request state
  assign busy          = launch | (link_up & (req_toggle ^ req_ack_delayed));
  assign pending       = ~link_up | resend | busy | pend_delayed;
  assign start_request = link_up & (command_write | (resend & ~busy));
  assign command_wait  = ahb_hwrite & (address == ADDR_COMMAND) & link_up & (busy | start_request);

  // Launch the toggle one cycle after the held set is loaded, so the set is stable before the
  // core can see the toggle.
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      resend     <= 1'b1;
      launch     <= 1'b0;
      req_toggle <= 1'b0;
    end else if (~link_up) begin
      resend     <= 1'b1;
      launch     <= 1'b0;
      req_toggle <= 1'b0;
    end else begin
      resend     <= resend & ~start_request;
      launch     <= start_request;
      req_toggle <= req_toggle ^ launch;
    end
  end

  // settings registers and held set
  assign settings_enable = fab_rst | write_commit | start_request | core_down_sync;

  icic_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (settings_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (fab_rst) begin
      constellation <= RESET_CONSTELLATION;
      iterations    <= RESET_ITERATIONS;
      first         <= RESET_FIRST;
      last          <= RESET_LAST;
      period        <= RESET_PERIOD;
      irq_enable    <= 4'd0;
    end else if (write_commit) begin
      if (phase_address == ADDR_CONFIG) begin
        constellation <= ahb_hwdata[1:0];
        iterations    <= ahb_hwdata[5:4];
      end
      if (phase_address == ADDR_CARRIERS) begin
        first <= ahb_hwdata[12:0];
        last  <= ahb_hwdata[28:16];
      end
      if (phase_address == ADDR_PERIOD) begin
        period <= ahb_hwdata[13:0];
      end
      if (phase_address == ADDR_IRQ_ENABLE) begin
        irq_enable <= ahb_hwdata[3:0];
      end
    end
  end

  // The held set has no reset, so that a fabric reset never changes it under a copy in the core.
  // After a fabric reset the set of reset values is loaded by the first apply or resend instead.
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      hold_default <= 1'b1;
    end else begin
      hold_default <= hold_default & ~command_write & ~start_request;
    end
  end

  // A flush written while the core is down is dropped, because the core reset already ends the
  // stream. The resend after a reset is always an apply.
  always_ff @(posedge gated_clk) begin
    if (command_write) begin
      if (ahb_hwdata[0]) begin
        req_set[SET_APPLY-1:0] <= {period, last, first, iterations, constellation};
      end else if (hold_default) begin
        req_set[SET_APPLY-1:0] <= {RESET_PERIOD, RESET_LAST, RESET_FIRST, RESET_ITERATIONS, RESET_CONSTELLATION};
      end
      req_set[SET_APPLY] <= ahb_hwdata[0] | resend | ~link_up;
      if (link_up) begin
        req_set[SET_FLUSH] <= ahb_hwdata[1];
      end else begin
        req_set[SET_FLUSH] <= ((req_set[SET_FLUSH] & ~hold_default) | ahb_hwdata[1]) & ~core_down_sync;
      end
    end else begin
      if (start_request) begin
        if (hold_default) begin
          req_set[SET_APPLY-1:0] <= {RESET_PERIOD, RESET_LAST, RESET_FIRST, RESET_ITERATIONS, RESET_CONSTELLATION};
          req_set[SET_FLUSH]     <= 1'b0;
        end
        req_set[SET_APPLY] <= 1'b1;
      end
      if (core_down_sync) begin
        req_set[SET_FLUSH] <= 1'b0;
      end
    end
  end

  // events from the core
  assign event_new   = link_up & (event_toggle_delayed ^ event_ack);
  assign event_set   = {core_down_sync & ~core_down_prev, event_new ? event_word[2:0] : 3'd0};
  assign event_clear = (write_commit & (phase_address == ADDR_EVENTS)) ? ahb_hwdata[3:0] : 4'd0;

  // A core reset already under way when the register file leaves its own reset is not an event.
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      event_ack      <= 1'b0;
      core_down_prev <= 1'b1;
      events         <= 4'd0;
      symbols        <= 16'd0;
      irq            <= 1'b0;
    end else begin
      event_ack      <= link_up & (event_ack ^ event_new);
      core_down_prev <= core_down_sync;
      events         <= (events & ~event_clear) | event_set;
      symbols        <= symbols + (event_new ? {10'd0, event_word[8:3]} : 16'd0);
      irq            <= |(events & irq_enable);
    end
  end

  // read data
  assign read_address = ahb_hreadyout ? address : phase_address;

  always_comb begin
    case (read_address)
      ADDR_ID:         read_value = IDENTIFICATION;
      ADDR_CONFIG:     read_value = {26'd0, iterations, 2'd0, constellation};
      ADDR_CARRIERS:   read_value = {3'd0, last, 3'd0, first};
      ADDR_PERIOD:     read_value = {18'd0, period};
      ADDR_STATUS:     read_value = {29'd0, busy, pending, core_down_sync};
      ADDR_EVENTS:     read_value = {28'd0, events};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_SYMBOLS:    read_value = {16'd0, symbols};
      default:         read_value = 32'd0;
    endcase
  end

  // Bus data phase. A read right behind a write waits one cycle so that it returns the state
  // after the write, and a COMMAND write waits while a request is open.
  always_ff @(posedge clk) begin
    if (fab_rst) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
      write_phase   <= 1'b0;
      read_wait     <= 1'b0;
    end else if (ahb_hreadyout) begin
      ahb_hreadyout <= ~(access & (~word_size | (~ahb_hwrite & write_phase) | command_wait));
      ahb_hresp     <= access & ~word_size;
      ahb_hrdata    <= (access & word_size & ~ahb_hwrite & ~write_phase) ? read_value : 32'd0;
      write_phase   <= access & word_size & ahb_hwrite;
      read_wait     <= access & word_size & ~ahb_hwrite & write_phase;
    end else if (ahb_hresp) begin
      ahb_hreadyout <= 1'b1;
    end else if (read_wait) begin
      ahb_hreadyout <= 1'b1;
      ahb_hrdata    <= read_value;
      read_wait     <= 1'b0;
    end else begin
      ahb_hreadyout <= ~(link_up & (busy | start_request));
    end
  end

  always_ff @(posedge clk) begin
    if (ahb_hreadyout) begin
      phase_address <= address;
    end
  end

endmodule
