// Regenerator residual writer

module icic_regen_writer #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   begin_run,
  input  logic [1:0]             slot,
  input  logic                   group_ending,
  input  logic                   group_ended,
  input  logic [LANES-1:0][47:0] sums,
  output logic                   sr_en,
  output logic [1:0]             sr_slot,
  output logic [10:0]            sr_quad,
  input  logic [3:0][23:0]       sr_data,
  output logic [7:0]             wa_ce,
  output logic [7:0]             wa_we,
  output logic [7:0][7:0]        wa_addr,
  output logic [7:0][127:0]      wa_wdata,
  output logic                   last_write
);

  localparam bit ALIGNED = (LANES % 4) == 0;
  localparam int HELD = ALIGNED ? 4 : 1;

  function automatic logic signed [15:0] clamp16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      return 16'sd32767;
    end
    if (value < -25'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // count the words each group completes
  logic [13:0] next_start;
  logic [3:0]  group_low;
  logic [11:0] next_word;
  logic [11:0] end_word;
  logic [13:0] group_end;
  logic [11:0] word_limit;
  logic [3:0]  start_low;
  logic        read;

  assign group_end = (next_start > 14'(8192 - LANES)) ? 14'd8192 : next_start + 14'(LANES);
  assign word_limit = group_ending ? group_end[13:2] : end_word;
  assign start_low = group_ending ? next_start[3:0] : group_low;
  assign read = next_word < word_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_start <= '0;
      group_low <= '0;
      next_word <= '0;
      end_word <= '0;
    end else if (begin_run) begin
      next_start <= '0;
      group_low <= '0;
      next_word <= '0;
      end_word <= '0;
    end else begin
      if (group_ending) begin
        next_start <= next_start + 14'(LANES);
        group_low <= next_start[3:0];
        end_word <= group_end[13:2];
      end
      if (read) begin
        next_word <= next_word + 12'd1;
      end
    end
  end

  // read the stored samples of one word per cycle
  logic        read_valid;
  logic [1:0]  read_slot;
  logic [10:0] read_quad;
  logic [10:0] read_word;
  logic [3:0]  read_base;
  logic        read_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_slot <= 2'd0;
      read_quad <= 11'd0;
    end else begin
      read_valid <= read;
      read_slot <= read ? slot : 2'd0;
      read_quad <= read ? next_word[10:0] : 11'd0;
    end
  end

  always_ff @(posedge clk) begin
    read_word <= next_word[10:0];
    read_base <= {next_word[1:0], 2'b11} - start_low;
    read_first <= group_ending;
  end

  assign sr_en = read_valid;
  assign sr_slot = read_slot;
  assign sr_quad = read_quad;

  // capture the samples the cycle after the read
  logic             arrive_valid;
  logic [10:0]      arrive_word;
  logic [3:0]       arrive_base;
  logic             arrive_first;
  logic             sample_valid;
  logic [10:0]      sample_word;
  logic [3:0]       sample_base;
  logic             sample_first;
  logic [3:0][23:0] stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      arrive_valid <= read_valid;
      sample_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    arrive_word <= read_word;
    arrive_base <= read_base;
    arrive_first <= read_first;
    sample_word <= arrive_word;
    sample_base <= arrive_base;
    sample_first <= arrive_first;
    stored <= sr_data;
  end

  // The first word of a group is formed from the lanes' sums while they are
  // final, together with the tail of the group before. Only the lanes that
  // later words need are held.
  logic [47:0]            hold [LANES];
  logic [47:0]            tail [3];

  for (genvar k = 0; k < LANES; k++) begin : g_hold
    if (k >= HELD) begin : g_lane
      always_ff @(posedge clk) begin
        if (group_ended) begin
          hold[k] <= sums[k];
        end
      end
    end else begin : g_none
      assign hold[k] = '0;
    end
  end

  for (genvar m = 0; m < 3; m++) begin : g_tail
    if (LANES - 3 + m >= 0) begin : g_lane
      always_ff @(posedge clk) begin
        if (group_ended) begin
          tail[m] <= sums[LANES - 3 + m];
        end
      end
    end else begin : g_none
      assign tail[m] = '0;
    end
  end

  // pick the sums and form the residuals
  logic [3:0][47:0]  picked;
  logic [3:0][31:0]  residual;
  logic [4:0]        index;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      index = ALIGNED ? 5'({sample_base[3:2], 2'b11} + i) : 5'(sample_base + i);
      picked[i] = '0;
      if (sample_first) begin
        for (int m = 0; m < 3; m++) begin
          if (!ALIGNED && index == 5'(m)) begin
            picked[i] = tail[m];
          end
        end
        for (int k = 0; k < LANES && k < 4; k++) begin
          if (index == 5'(k + 3)) begin
            picked[i] = sums[k];
          end
        end
      end else begin
        for (int k = HELD; k < LANES; k++) begin
          if (index == 5'(k + 3)) begin
            picked[i] = hold[k];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_residual
    logic signed [24:0] scaled_i;
    logic signed [24:0] scaled_q;
    logic signed [24:0] difference_i;
    logic signed [24:0] difference_q;

    assign scaled_i = $signed(stored[i][11:0]) <<< 3;
    assign scaled_q = $signed(stored[i][23:12]) <<< 3;
    assign difference_i = scaled_i - $signed(picked[i][23:0]);
    assign difference_q = scaled_q - $signed(picked[i][47:24]);
    assign residual[i] = {clamp16(difference_q), clamp16(difference_i)};
  end

  // write the word into its bank
  logic [7:0]      write_bank;
  logic [7:0][7:0] write_address;
  logic [127:0]    write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_bank <= '0;
      write_address <= '0;
      last_write <= 1'b0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        write_bank[b] <= sample_valid && sample_word[2:0] == 3'(b);
        write_address[b] <= (sample_valid && sample_word[2:0] == 3'(b)) ? sample_word[10:3] : 8'd0;
      end
      last_write <= sample_valid && sample_word == 11'd2047;
    end
  end

  always_ff @(posedge clk) begin
    write_data <= residual;
  end

  assign wa_ce = write_bank;
  assign wa_we = write_bank;
  assign wa_addr = write_address;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wa_wdata[b] = write_bank[b] ? write_data : 128'd0;
    end
  end

endmodule
