// Path list input and path store

module icic_path_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_en,

  input  logic        pth_valid,
  input  logic [44:0] pth_data,
  input  logic [1:0]  pth_symbol,
  input  logic        pth_last,
  output logic        pth_ready,

  input  logic        symbol_begin,
  input  logic        symbol_drop,
  input  logic [1:0]  symbol_tag,
  output logic        list_pending,
  input  logic        flush,

  output logic        fit_ready,
  input  logic        fit_load,
  input  logic        fit_release,

  input  logic        pr_en,
  input  logic [7:0]  pr_addr,
  output logic [44:0] pr_prev,
  output logic [44:0] pr_cur,
  output logic [44:0] pr_next,
  output logic [8:0]  len_prev,
  output logic [8:0]  len_cur,
  output logic [8:0]  len_next,

  output logic        ev_overflow
);

  logic        gated_clk;
  logic        active;
  logic        waking;

  logic        port_fire;
  logic        head_valid;
  logic [44:0] head_data;
  logic [1:0]  head_tag;
  logic        head_last;
  logic        skid_valid;
  logic [44:0] skid_data;
  logic [1:0]  skid_tag;
  logic        skid_last;
  logic        head_load;
  logic        head_valid_next;
  logic        head_last_next;
  logic        skid_valid_next;

  // list state
  logic        expect_valid;
  logic [1:0]  expect_tag;
  logic        fill_active;
  logic [1:0]  fill_macro;
  logic [8:0]  fill_count;
  logic        overflow_seen;
  logic        drop_valid;
  logic [1:0]  drop_tag;
  logic        flush_pending;
  logic [1:0]  queue_count;
  logic [1:0]  queue_macro [3];
  logic [2:0]  macro_free;
  logic [2:0]  macro_valid;
  logic [2:0]  macro_boundary;
  logic [8:0]  macro_length [3];

  logic        expect_valid_next;
  logic [1:0]  expect_tag_next;
  logic        fill_active_next;
  logic [1:0]  fill_macro_next;
  logic [8:0]  fill_count_next;
  logic        overflow_seen_next;
  logic        drop_valid_next;
  logic [1:0]  drop_tag_next;
  logic        flush_pending_next;
  logic [1:0]  queue_count_next;
  logic [1:0]  queue_macro_next [3];
  logic [2:0]  macro_free_next;
  logic [2:0]  macro_valid_next;
  logic [2:0]  macro_boundary_next;
  logic [8:0]  macro_length_next [3];

  logic        take;
  logic        store;
  logic        overflow;
  logic [2:0]  usable;
  logic [1:0]  new_macro;
  logic [1:0]  tail;
  logic [1:0]  before_tail;
  logic        push;
  logic [1:0]  push_index;
  logic        remove;
  logic        complete;
  logic [1:0]  older_one;
  logic [1:0]  older_two;

  // fit view
  logic [2:0]  fit_use;
  logic [1:0]  fit_macro_prev;
  logic [1:0]  fit_macro_cur;
  logic [1:0]  fit_macro_next;
  logic [8:0]  resolved_prev;
  logic [8:0]  resolved_cur;
  logic [8:0]  resolved_next;
  logic        read_valid;

  logic        write_valid;
  logic [1:0]  write_macro;
  logic [7:0]  write_addr;
  logic [44:0] write_data;

  logic [2:0]       mem_ce;
  logic [2:0]       mem_we;
  logic [2:0][7:0]  mem_addr;
  logic [63:0]      mem_wdata;
  logic [2:0][63:0] mem_rdata;

  // gate the clock while no list moves
  assign port_fire = pth_valid & pth_ready;
  assign active = rst | port_clear | waking | port_fire | head_valid | write_valid
                | symbol_begin | symbol_drop | flush | fit_load | fit_release
                | pr_en | read_valid | ev_overflow;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    waking <= rst;
  end

  // hold the port in a skid buffer
  assign head_load       = !head_valid | take;
  assign head_valid_next = head_load ? (skid_valid | port_fire) : 1'b1;
  assign head_last_next  = head_load ? (skid_valid ? skid_last : pth_last) : head_last;
  assign skid_valid_next = head_load ? (skid_valid & port_fire) : (skid_valid | port_fire);

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_tag  <= skid_tag;
        head_last <= skid_last;
      end else begin
        head_data <= pth_data;
        head_tag  <= pth_symbol;
        head_last <= pth_last;
      end
    end
    if (pth_ready) begin
      skid_data <= pth_data;
      skid_tag  <= pth_symbol;
      skid_last <= pth_last;
    end
  end

  // Close the port behind a last entry until the list state has moved on, so that entries
  // of a list that must wait stay at the source and a core reset cannot lose them.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      pth_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      pth_ready  <= !port_clear & (expect_valid_next | drop_valid_next) & !skid_valid_next
                  & !(head_valid_next & head_last_next);
    end
  end

  // pick the lowest macro free of lists and of the fit
  assign usable = macro_free & ~fit_use;

  always_comb begin
    if (usable[0]) begin
      new_macro = 2'd0;
    end else if (usable[1]) begin
      new_macro = 2'd1;
    end else begin
      new_macro = 2'd2;
    end
  end

  assign older_one = expect_tag - 2'd1;
  assign older_two = expect_tag - 2'd2;

  // locate the tail of the list queue
  assign tail        = queue_macro[queue_count - 2'd1];
  assign before_tail = queue_macro[queue_count - 2'd2];

  // step the list state
  always_comb begin
    expect_valid_next   = expect_valid;
    expect_tag_next     = expect_tag;
    fill_active_next    = fill_active;
    fill_macro_next     = fill_macro;
    fill_count_next     = fill_count;
    overflow_seen_next  = overflow_seen;
    drop_valid_next     = drop_valid;
    drop_tag_next       = drop_tag;
    flush_pending_next  = flush_pending;
    macro_free_next     = macro_free;
    macro_valid_next    = macro_valid;
    macro_boundary_next = macro_boundary;
    for (int i = 0; i < 3; i++) begin
      macro_length_next[i] = macro_length[i];
    end
    take     = 1'b0;
    store    = 1'b0;
    overflow = 1'b0;
    complete = 1'b0;
    push     = 1'b0;
    remove   = 1'b0;

    // free the previous list once the fit has read it
    if (fit_release) begin
      macro_free_next[queue_macro[0]]  = 1'b1;
      macro_valid_next[queue_macro[0]] = 1'b0;
    end

    // follow the symbols of the sample input
    if (symbol_begin && !symbol_drop) begin
      expect_valid_next = 1'b1;
      expect_tag_next   = symbol_tag;
      drop_valid_next   = 1'b0;
    end else if (symbol_drop) begin
      drop_valid_next = symbol_begin | expect_valid;
      drop_tag_next   = symbol_tag;
      remove          = !symbol_begin & (!expect_valid | fill_active);
      if (remove) begin
        macro_free_next[tail]           = 1'b1;
        macro_valid_next[tail]          = 1'b0;
        macro_boundary_next[before_tail] = 1'b1;
      end else begin
        macro_boundary_next[tail] = 1'b1;
      end
      expect_valid_next  = 1'b0;
      fill_active_next   = 1'b0;
      flush_pending_next = 1'b0;
    end

    // take or discard the entry at the head
    if (head_valid && !symbol_begin && !symbol_drop) begin
      if (expect_valid && head_tag == expect_tag) begin
        if (fill_active) begin
          take     = 1'b1;
          store    = !fill_count[8];
          overflow = fill_count[8];
        end else if (usable != 3'b000) begin
          take  = 1'b1;
          store = 1'b1;
          push  = 1'b1;
          fill_active_next   = 1'b1;
          fill_macro_next    = new_macro;
          fill_count_next    = 9'd0;
          overflow_seen_next = 1'b0;
          macro_free_next[new_macro] = 1'b0;
        end
        if (store) begin
          fill_count_next = fill_count_next + 9'd1;
        end
        if (overflow) begin
          overflow_seen_next = 1'b1;
        end
        if (take && head_last) begin
          complete = 1'b1;
          macro_length_next[fill_macro_next]   = fill_count_next;
          macro_valid_next[fill_macro_next]    = 1'b1;
          macro_boundary_next[fill_macro_next] = flush_pending | flush;
          expect_valid_next  = 1'b0;
          fill_active_next   = 1'b0;
          flush_pending_next = 1'b0;
        end
      end else if (expect_valid && (head_tag == older_one || head_tag == older_two)) begin
        take = 1'b1;
      end else if (drop_valid && head_tag == drop_tag) begin
        take = 1'b1;
        if (head_last) begin
          drop_valid_next = 1'b0;
        end
      end
    end

    // A flush ends the stream after the latest symbol's list, at once when that list is the
    // tail, else once it completes. The list completing in this cycle takes it above.
    if (flush && !complete) begin
      if (expect_valid_next) begin
        flush_pending_next = 1'b1;
      end else begin
        macro_boundary_next[tail] = 1'b1;
      end
    end
  end

  // keep the queue in list order
  assign push_index = queue_count - {1'b0, fit_release};
  assign queue_count_next = queue_count - {1'b0, fit_release} - {1'b0, remove} + {1'b0, push};

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_macro_next[i] = queue_macro[i];
      if (fit_release && i < 2) begin
        queue_macro_next[i] = queue_macro[i+1];
      end
      if (push && push_index == i) begin
        queue_macro_next[i] = new_macro;
      end
    end
  end

  // One macro stands after reset as list -1: absent, followed by a boundary.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      expect_valid   <= 1'b0;
      expect_tag     <= 2'd0;
      fill_active    <= 1'b0;
      fill_macro     <= 2'd0;
      fill_count     <= 9'd0;
      overflow_seen  <= 1'b0;
      drop_valid     <= 1'b0;
      drop_tag       <= 2'd0;
      flush_pending  <= 1'b0;
      queue_count    <= 2'd1;
      macro_free     <= 3'b110;
      macro_valid    <= 3'b000;
      macro_boundary <= 3'b001;
      for (int i = 0; i < 3; i++) begin
        queue_macro[i]  <= 2'd0;
        macro_length[i] <= 9'd0;
      end
    end else begin
      expect_valid   <= expect_valid_next;
      expect_tag     <= expect_tag_next;
      fill_active    <= fill_active_next;
      fill_macro     <= fill_macro_next;
      fill_count     <= fill_count_next;
      overflow_seen  <= overflow_seen_next;
      drop_valid     <= drop_valid_next;
      drop_tag       <= drop_tag_next;
      flush_pending  <= flush_pending_next;
      queue_count    <= queue_count_next;
      macro_free     <= macro_free_next;
      macro_valid    <= macro_valid_next;
      macro_boundary <= macro_boundary_next;
      for (int i = 0; i < 3; i++) begin
        queue_macro[i]  <= queue_macro_next[i];
        macro_length[i] <= macro_length_next[i];
      end
    end
  end

  assign list_pending = expect_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      ev_overflow <= 1'b0;
    end else begin
      ev_overflow <= overflow & !overflow_seen;
    end
  end

  // register the store write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_macro <= fill_macro_next;
    write_addr  <= fill_count[7:0] & {8{fill_active}};
    write_data  <= head_data;
  end

  // resolve the neighbour lists of the next fit
  assign fit_ready = queue_count[1] & macro_valid[queue_macro[1]]
                   & ((queue_count == 2'd3 & macro_valid[queue_macro[2]]) | macro_boundary[queue_macro[1]]);

  always_comb begin
    resolved_prev = 9'd0;
    resolved_cur  = 9'd0;
    resolved_next = 9'd0;
    if (macro_valid[queue_macro[0]] && !macro_boundary[queue_macro[0]]) begin
      resolved_prev = macro_length[queue_macro[0]];
    end
    if (macro_valid[queue_macro[1]]) begin
      resolved_cur = macro_length[queue_macro[1]];
    end
    if (queue_count == 2'd3 && macro_valid[queue_macro[2]] && !macro_boundary[queue_macro[1]]) begin
      resolved_next = macro_length[queue_macro[2]];
    end
  end

  // hold the fit view from load to release
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fit_use        <= 3'b000;
      fit_macro_prev <= 2'd0;
      fit_macro_cur  <= 2'd0;
      fit_macro_next <= 2'd0;
      len_prev       <= 9'd0;
      len_cur        <= 9'd0;
      len_next       <= 9'd0;
    end else if (fit_load) begin
      fit_macro_prev <= queue_macro[0];
      fit_macro_cur  <= queue_macro[1];
      fit_macro_next <= queue_macro[2];
      len_prev       <= resolved_prev;
      len_cur        <= resolved_cur;
      len_next       <= resolved_next;
      for (int m = 0; m < 3; m++) begin
        fit_use[m] <= (resolved_prev != 9'd0 && queue_macro[0] == m)
                    | (resolved_cur != 9'd0 && queue_macro[1] == m)
                    | (resolved_next != 9'd0 && queue_macro[2] == m);
      end
    end else if (fit_release) begin
      fit_use <= 3'b000;
    end
  end

  // drive the three list macros
  assign mem_wdata = {19'd0, write_data};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      mem_we[m]   = write_valid && write_macro == m;
      mem_ce[m]   = mem_we[m] | (pr_en & fit_use[m]);
      mem_addr[m] = ({8{mem_we[m]}} & write_addr) | ({8{pr_en & fit_use[m]}} & pr_addr);
    end
  end

  icic_mem_256x64 u_path0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[0]),
    .we          (mem_we[0]),
    .addr        (mem_addr[0]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[0])
  );

  icic_mem_256x64 u_path1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[1]),
    .we          (mem_we[1]),
    .addr        (mem_addr[1]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[1])
  );

  icic_mem_256x64 u_path2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[2]),
    .we          (mem_we[2]),
    .addr        (mem_addr[2]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[2])
  );

  // return the three entries of one index
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pr_en;
    end
  end

  assign pr_prev = {45{read_valid && len_prev != 9'd0}} & mem_rdata[fit_macro_prev][44:0];
  assign pr_cur  = {45{read_valid && len_cur != 9'd0}} & mem_rdata[fit_macro_cur][44:0];
  assign pr_next = {45{read_valid && len_next != 9'd0}} & mem_rdata[fit_macro_next][44:0];

endmodule
