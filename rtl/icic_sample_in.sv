// Sample input and sample store

module icic_sample_in (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_clear,
  input  logic             scan_en,

  input  logic             smp_valid,
  input  logic [23:0]      smp_data,
  input  logic [1:0]       smp_symbol,
  input  logic             smp_last,
  output logic             smp_ready,

  input  logic             list_pending,
  output logic             symbol_begin,
  output logic             symbol_drop,
  output logic [1:0]       symbol_tag,

  output logic             complete_valid,
  output logic [1:0]       complete_slot,
  output logic [1:0]       complete_tag,
  input  logic             complete_take,
  input  logic             release_valid,
  input  logic [1:0]       release_slot,

  input  logic             sr_en,
  input  logic [1:0]       sr_slot,
  input  logic [10:0]      sr_quad,
  output logic [3:0][23:0] sr_data,

  output logic             ev_overrun,
  output logic             ev_framing
);

  localparam logic [12:0] LAST_SAMPLE = 13'd8191;

  logic        gated_clk;
  logic        active;
  logic        waking;

  logic        port_fire;
  logic        head_valid;
  logic [23:0] head_data;
  logic [1:0]  head_tag;
  logic        head_last;
  logic        skid_valid;
  logic [23:0] skid_data;
  logic [1:0]  skid_tag;
  logic        skid_last;
  logic        head_load;
  logic        skid_valid_next;

  logic        dropping;
  logic        fresh;
  logic        receiving;
  logic        overrun_seen;
  logic [12:0] count;
  logic        count_last;
  logic [1:0]  slot;
  logic [1:0]  tag;
  logic [2:0]  slot_free;
  logic [1:0]  free_slot;

  logic        take;
  logic        start;
  logic        store;
  logic        wait_slot;
  logic [12:0] position;
  logic [1:0]  target_slot;
  logic        at_end;
  logic        drop_now;
  logic        resync;
  logic        finish;

  logic        write_valid;
  logic [1:0]  write_slot;
  logic [1:0]  write_bank;
  logic [10:0] write_addr;
  logic [23:0] write_data;

  logic [1:0]  queue_count;
  logic [1:0]  queue_slot [3];
  logic [1:0]  queue_tag [3];
  logic [1:0]  queue_fill;

  logic        read_valid;
  logic [1:0]  read_slot;

  logic [2:0][3:0]       mem_ce;
  logic [2:0][3:0]       mem_we;
  logic [2:0][3:0][10:0] mem_addr;
  logic [38:0]           mem_wdata;
  logic [2:0][3:0][38:0] mem_rdata;

  // gate the clock while the port and the store are idle
  assign port_fire = smp_valid & smp_ready;
  assign active = rst | port_clear | waking | port_fire | head_valid | write_valid
                | symbol_begin | symbol_drop | ev_overrun | ev_framing
                | release_valid | complete_take | sr_en | read_valid;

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
  assign head_load = !head_valid | take;
  assign skid_valid_next = head_load ? (skid_valid & port_fire) : (skid_valid | port_fire);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      smp_ready  <= 1'b0;
    end else begin
      if (head_load) begin
        head_valid <= skid_valid | port_fire;
      end
      skid_valid <= skid_valid_next;
      smp_ready  <= !port_clear & !skid_valid_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      if (skid_valid) begin
        head_data <= skid_data;
        head_tag  <= skid_tag;
        head_last <= skid_last;
      end else begin
        head_data <= smp_data;
        head_tag  <= smp_symbol;
        head_last <= smp_last;
      end
    end
    if (smp_ready) begin
      skid_data <= smp_data;
      skid_tag  <= smp_symbol;
      skid_last <= smp_last;
    end
  end

  // pick the lowest free slot
  always_comb begin
    if (slot_free[0]) begin
      free_slot = 2'd0;
    end else if (slot_free[1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end
  end

  // decide on the sample at the head
  always_comb begin
    take      = 1'b0;
    start     = 1'b0;
    wait_slot = 1'b0;
    if (head_valid) begin
      if (dropping || receiving) begin
        take = 1'b1;
      end else if (slot_free != 3'b000 && !list_pending) begin
        take  = 1'b1;
        start = 1'b1;
      end else if (slot_free == 3'b000) begin
        wait_slot = 1'b1;
      end
    end
  end

  assign store       = take & !dropping;
  assign position    = start ? 13'd0 : count;
  assign target_slot = start ? free_slot : slot;
  assign at_end      = receiving & count_last;
  assign drop_now    = store & (head_last ^ at_end);
  assign resync      = store & at_end & !head_last;
  assign finish      = store & at_end & head_last;

  // A core reset can cut a symbol. The remainder is framed as a symbol of its own and dropped
  // without a FRAMING event when its smp_last comes early, so a whole symbol after the reset is kept.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dropping     <= 1'b0;
      fresh        <= 1'b1;
      receiving    <= 1'b0;
      overrun_seen <= 1'b0;
      count        <= 13'd0;
      count_last   <= 1'b0;
      slot         <= 2'd0;
      tag          <= 2'd0;
    end else begin
      if (take && dropping && head_last) begin
        dropping <= 1'b0;
      end else if (resync) begin
        dropping <= 1'b1;
      end
      if (start) begin
        slot         <= free_slot;
        tag          <= head_tag;
        overrun_seen <= 1'b0;
      end else if (wait_slot) begin
        overrun_seen <= 1'b1;
      end
      if (drop_now || finish) begin
        fresh <= 1'b0;
      end
      if (store) begin
        receiving <= !(drop_now | finish);
        count      <= start ? 13'd1 : count + 13'd1;
        count_last <= receiving && count == LAST_SAMPLE - 13'd1;
      end
    end
  end

  // track slot ownership
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_free <= 3'b111;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if ((release_valid && release_slot == s) || (drop_now && target_slot == s)) begin
          slot_free[s] <= 1'b1;
        end else if (start && free_slot == s) begin
          slot_free[s] <= 1'b0;
        end
      end
    end
  end

  // report symbol events
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      symbol_begin <= 1'b0;
      symbol_drop  <= 1'b0;
      symbol_tag   <= 2'd0;
      ev_overrun   <= 1'b0;
      ev_framing   <= 1'b0;
    end else begin
      symbol_begin <= start;
      symbol_drop  <= drop_now;
      symbol_tag   <= start ? head_tag : tag;
      ev_overrun   <= wait_slot & !overrun_seen;
      ev_framing   <= drop_now & !(fresh & head_last);
    end
  end

  // queue complete symbols for the sequencer
  assign queue_fill = queue_count - {1'b0, complete_take};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      for (int i = 0; i < 3; i++) begin
        queue_slot[i] <= 2'd0;
        queue_tag[i]  <= 2'd0;
      end
    end else begin
      queue_count <= queue_fill + {1'b0, finish};
      for (int i = 0; i < 3; i++) begin
        if (finish && queue_fill == i) begin
          queue_slot[i] <= slot;
          queue_tag[i]  <= tag;
        end else if (complete_take && i < 2) begin
          queue_slot[i] <= queue_slot[i+1];
          queue_tag[i]  <= queue_tag[i+1];
        end
      end
    end
  end

  assign complete_valid = queue_count != 2'd0;
  assign complete_slot  = queue_slot[0];
  assign complete_tag   = queue_tag[0];

  // register the store write
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= store;
    end
  end

  always_ff @(posedge gated_clk) begin
    write_slot <= target_slot;
    write_bank <= position[1:0];
    write_addr <= position[12:2];
    write_data <= head_data;
  end

  // drive the twelve store macros
  assign mem_wdata = {15'd0, write_data};

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int m = 0; m < 4; m++) begin
        mem_we[s][m]   = write_valid && write_slot == s && write_bank == m;
        mem_ce[s][m]   = mem_we[s][m] | (sr_en && sr_slot == s);
        mem_addr[s][m] = ({11{mem_we[s][m]}} & write_addr) | ({11{sr_en && sr_slot == s}} & sr_quad);
      end
    end
  end

  icic_mem_2048x39 u_smp_slot0_mem0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[0][0]),
    .we          (mem_we[0][0]),
    .addr        (mem_addr[0][0]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[0][0])
  );

  icic_mem_2048x39 u_smp_slot0_mem1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[0][1]),
    .we          (mem_we[0][1]),
    .addr        (mem_addr[0][1]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[0][1])
  );

  icic_mem_2048x39 u_smp_slot0_mem2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[0][2]),
    .we          (mem_we[0][2]),
    .addr        (mem_addr[0][2]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[0][2])
  );

  icic_mem_2048x39 u_smp_slot0_mem3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[0][3]),
    .we          (mem_we[0][3]),
    .addr        (mem_addr[0][3]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[0][3])
  );

  icic_mem_2048x39 u_smp_slot1_mem0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[1][0]),
    .we          (mem_we[1][0]),
    .addr        (mem_addr[1][0]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[1][0])
  );

  icic_mem_2048x39 u_smp_slot1_mem1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[1][1]),
    .we          (mem_we[1][1]),
    .addr        (mem_addr[1][1]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[1][1])
  );

  icic_mem_2048x39 u_smp_slot1_mem2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[1][2]),
    .we          (mem_we[1][2]),
    .addr        (mem_addr[1][2]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[1][2])
  );

  icic_mem_2048x39 u_smp_slot1_mem3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[1][3]),
    .we          (mem_we[1][3]),
    .addr        (mem_addr[1][3]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[1][3])
  );

  icic_mem_2048x39 u_smp_slot2_mem0 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[2][0]),
    .we          (mem_we[2][0]),
    .addr        (mem_addr[2][0]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[2][0])
  );

  icic_mem_2048x39 u_smp_slot2_mem1 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[2][1]),
    .we          (mem_we[2][1]),
    .addr        (mem_addr[2][1]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[2][1])
  );

  icic_mem_2048x39 u_smp_slot2_mem2 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[2][2]),
    .we          (mem_we[2][2]),
    .addr        (mem_addr[2][2]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[2][2])
  );

  icic_mem_2048x39 u_smp_slot2_mem3 (
    .clk         (clk),
    .test_enable (scan_en),
    .ce          (mem_ce[2][3]),
    .we          (mem_we[2][3]),
    .addr        (mem_addr[2][3]),
    .wdata       (mem_wdata),
    .rdata       (mem_rdata[2][3])
  );

  // select the slot that was read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_slot  <= 2'd0;
    end else begin
      read_valid <= sr_en;
      read_slot  <= sr_slot;
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      sr_data[j] = 24'd0;
      for (int s = 0; s < 3; s++) begin
        sr_data[j] = sr_data[j] | ({24{read_valid && read_slot == s}} & mem_rdata[s][j][23:0]);
      end
    end
  end

endmodule
