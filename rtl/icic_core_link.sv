// Core side of the register crossing

module icic_core_link (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        req_toggle,
  input  logic [45:0] req_set,
  input  logic        fab_down,
  input  logic        core_down_seen,
  input  logic        event_ack,

  output logic        req_ack,
  output logic        core_down,
  output logic        fab_down_seen,
  output logic        pend_flag,
  output logic        event_toggle,
  output logic [8:0]  event_word,

  input  logic        pend_take,
  input  logic        ev_overrun,
  input  logic        ev_framing,
  input  logic        ev_overflow,
  input  logic        sym_done,

  output logic        pend_valid,
  output logic [1:0]  pend_constellation,
  output logic [1:0]  pend_iterations,
  output logic [12:0] pend_first,
  output logic [12:0] pend_last,
  output logic [13:0] pend_period,
  output logic        flush
);

  localparam logic [1:0]  RESET_CONSTELLATION = 2'd3;
  localparam logic [1:0]  RESET_ITERATIONS    = 2'd3;
  localparam logic [12:0] RESET_FIRST         = 13'd688;
  localparam logic [12:0] RESET_LAST          = 13'd7504;
  localparam logic [13:0] RESET_PERIOD        = 14'd8256;

  localparam int SET_APPLY = 44;
  localparam int SET_FLUSH = 45;

  logic       gated_clk;
  logic       gate_enable;

  // synchronized fabric side
  logic       req_sync;
  logic       req_delayed;
  logic       fab_down_sync;
  logic       core_down_seen_sync;
  logic       event_ack_sync;
  logic       event_ack_delayed;

  logic       link_up;
  logic       request_new;
  logic       take;
  logic       take_apply;
  logic       take_flush;
  logic       ack_due;

  // event collection
  logic [2:0] sticky;
  logic [5:0] count;
  logic       collected;
  logic       event_due;
  logic       event_load;

  // synchronize the fabric side
  icic_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  icic_sync #(.WIDTH(1)) u_fab_down_sync (
    .clk (clk),
    .d   (fab_down),
    .q   (fab_down_sync)
  );

  icic_sync #(.WIDTH(1)) u_core_down_seen_sync (
    .clk (clk),
    .d   (core_down_seen),
    .q   (core_down_seen_sync)
  );

  icic_sync #(.WIDTH(1)) u_event_ack_sync (
    .clk (clk),
    .d   (event_ack),
    .q   (event_ack_sync)
  );

  // Take the toggles one cycle after the down flags, because the register file resets its toggles
  // in the same cycle as it raises its down flag.
  always_ff @(posedge clk) begin
    req_delayed       <= req_sync;
    event_ack_delayed <= event_ack_sync;
  end

  // reset handshakes with the register file
  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_down     <= 1'b1;
      fab_down_seen <= 1'b0;
    end else begin
      core_down     <= core_down & ~core_down_seen_sync;
      fab_down_seen <= fab_down_sync;
    end
  end

  assign link_up = ~core_down & ~core_down_seen_sync & ~fab_down_sync & ~fab_down_seen;

  // Decide on a request one cycle, load it the next and acknowledge one cycle later still, so that
  // the wide load hangs on a register and the register file never sees the acknowledge before the
  // pending flag.
  assign request_new = link_up & (req_delayed ^ req_ack) & ~take & ~ack_due;

  always_ff @(posedge clk) begin
    if (core_rst | ~link_up) begin
      take       <= 1'b0;
      take_apply <= 1'b0;
      take_flush <= 1'b0;
      ack_due    <= 1'b0;
      req_ack    <= 1'b0;
    end else begin
      take       <= request_new;
      take_apply <= request_new & req_set[SET_APPLY];
      take_flush <= request_new & req_set[SET_FLUSH];
      ack_due    <= take;
      req_ack    <= req_ack ^ ack_due;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pend_valid <= 1'b0;
      flush      <= 1'b0;
    end else begin
      pend_valid <= take_apply | (pend_valid & ~pend_take);
      flush      <= take_flush;
    end
  end

  assign pend_flag = pend_valid;

  // collect events between transfers
  assign event_load = link_up & (event_toggle == event_ack_delayed) & ~event_due & collected;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      collected <= 1'b0;
      sticky    <= 3'd0;
      count     <= 6'd0;
    end else begin
      collected <= (collected & ~event_load) | ev_overrun | ev_framing | ev_overflow | sym_done;
      sticky    <= (event_load ? 3'd0 : sticky) | {ev_overflow, ev_framing, ev_overrun};
      if (event_load) begin
        count <= {5'd0, sym_done};
      end else begin
        count <= count + {5'd0, sym_done & ~(&count)};
      end
    end
  end

  // send the collected events one cycle after loading them
  always_ff @(posedge clk) begin
    if (core_rst | ~link_up) begin
      event_due    <= 1'b0;
      event_toggle <= 1'b0;
    end else begin
      event_due    <= event_load;
      event_toggle <= event_toggle ^ event_due;
    end
  end

  // pending set and event word
  assign gate_enable = core_rst | take_apply | event_load;

  icic_clock_gate u_link_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (core_rst) begin
      pend_constellation <= RESET_CONSTELLATION;
      pend_iterations    <= RESET_ITERATIONS;
      pend_first         <= RESET_FIRST;
      pend_last          <= RESET_LAST;
      pend_period        <= RESET_PERIOD;
    end else if (take_apply) begin
      pend_constellation <= req_set[1:0];
      pend_iterations    <= req_set[3:2];
      pend_first         <= req_set[16:4];
      pend_last          <= req_set[29:17];
      pend_period        <= req_set[43:30];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (event_load) begin
      event_word <= {count, sticky};
    end
  end

endmodule
