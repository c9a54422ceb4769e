// Regenerator

module icic_regen #(
  parameter int LANES = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic [8:0]        path_count,
  input  logic              cf_sel,
  input  logic [1:0]        slot,
  output logic [1:0]        cf_ce,
  output logic [1:0][7:0]   cf_addr,
  input  logic [1:0][127:0] cf_rdata,
  output logic [7:0]        wb_ce,
  output logic [7:0][7:0]   wb_addr,
  input  logic [7:0][127:0] wb_rdata,
  output logic              sr_en,
  output logic [1:0]        sr_slot,
  output logic [10:0]       sr_quad,
  input  logic [3:0][23:0]  sr_data,
  output logic [7:0]        wa_ce,
  output logic [7:0]        wa_we,
  output logic [7:0][7:0]   wa_addr,
  output logic [7:0][127:0] wa_wdata
);

  localparam int GROUPS = (8192 + LANES - 1) / LANES;
  localparam int LAST_GROUP_START = (GROUPS - 1) * LANES;
  localparam int BASE_LANE = LANES / 2;
  localparam int GROUP_WORDS = (LANES + 3) / 4;
  localparam int SQUARE_MEAN = 5592405;
  localparam int FIRST_BASE_TIME = BASE_LANE - LANES - 4096;
  localparam int FIRST_BASE_SQUARE = FIRST_BASE_TIME * FIRST_BASE_TIME - SQUARE_MEAN;

  logic busy;
  logic gated_clk;
  logic launch;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign launch = start && !busy;

  // track the run and pulse done
  logic       done_pulse;
  logic       last_write;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      done_pulse <= last_write;
      if (launch) begin
        busy <= 1'b1;
      end else if (done_pulse) begin
        busy <= 1'b0;
      end
    end
  end

  assign done = done_pulse;

  // issue one path per cycle
  // The last path of a group waits while the writer still has words of the
  // group before, so that the sums it holds are not overwritten.
  logic       issuing;
  logic       coef_sel;
  logic [1:0] sample_slot;
  logic [7:0] last_path;
  logic       no_paths;
  logic [7:0] path_index;
  logic [12:0] group_start;
  logic [1:0] gap;
  logic       path_last;
  logic       issue;

  assign path_last = path_index == last_path;
  assign issue = issuing && !(path_last && gap != 2'd0);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issuing <= 1'b0;
      coef_sel <= 1'b0;
      sample_slot <= 2'd0;
      last_path <= 8'd0;
      no_paths <= 1'b0;
      path_index <= 8'd0;
      group_start <= 13'd0;
      gap <= 2'd0;
    end else if (launch) begin
      issuing <= 1'b1;
      coef_sel <= cf_sel;
      sample_slot <= slot;
      last_path <= path_count[8] ? 8'd255 : path_count[7:0] - 8'(path_count[7:0] != 8'd0);
      no_paths <= path_count == 9'd0;
      path_index <= 8'd0;
      group_start <= 13'd0;
      gap <= 2'd0;
    end else begin
      if (issue && path_last) begin
        gap <= 2'(GROUP_WORDS - 1);
      end else if (gap != 2'd0) begin
        gap <= gap - 2'd1;
      end
      if (issue) begin
        if (!path_last) begin
          path_index <= path_index + 8'd1;
        end else begin
          path_index <= 8'd0;
          group_start <= group_start + 13'(LANES);
          if (group_start == 13'(LAST_GROUP_START)) begin
            issuing <= 1'b0;
          end
        end
      end
    end
  end

  // carry the path flags down the stages
  logic [7:0] stage_valid;
  logic [7:0] stage_first;
  logic [7:0] stage_last;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_first <= {stage_first[6:0], path_index == 8'd0};
    stage_last <= {stage_last[6:0], path_last};
  end

  // read the coefficient word
  logic [1:0]      coef_read;
  logic [1:0][7:0] coef_address;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_read <= 2'd0;
    end else begin
      coef_read[0] <= issue && !no_paths && !coef_sel;
      coef_read[1] <= issue && !no_paths && coef_sel;
    end
  end

  always_ff @(posedge gated_clk) begin
    coef_address[0] <= (issue && !rst && !no_paths && !coef_sel) ? path_index : 8'd0;
    coef_address[1] <= (issue && !rst && !no_paths && coef_sel) ? path_index : 8'd0;
  end

  assign cf_ce = coef_read;
  assign cf_addr = coef_address;

  // capture the coefficient word
  logic [127:0]       coef_word;
  logic [12:0]        delay;
  logic signed [19:0] linear_i;
  logic signed [19:0] linear_q;
  logic signed [19:0] quadratic_i;
  logic signed [19:0] quadratic_q;

  assign coef_word = no_paths ? 128'd0 : cf_rdata[coef_sel];

  always_ff @(posedge gated_clk) begin
    delay <= coef_word[12:0];
    linear_i <= coef_word[64:45];
    linear_q <= coef_word[84:65];
    quadratic_i <= coef_word[104:85];
    quadratic_q <= coef_word[124:105];
  end

  // step the group's first sample and base lane time
  logic               advance;
  logic [12:0]        window_group;
  logic signed [13:0] base_time;
  logic signed [24:0] base_square;

  assign advance = stage_valid[1] && stage_first[1];

  always_ff @(posedge gated_clk) begin
    if (launch) begin
      window_group <= 13'(-LANES);
      base_time <= 14'(FIRST_BASE_TIME);
      base_square <= 25'(FIRST_BASE_SQUARE);
    end else if (advance) begin
      window_group <= window_group + 13'(LANES);
      base_time <= base_time + 14'(LANES);
      base_square <= base_square + base_time * (2 * LANES) + LANES * LANES;
    end
  end

  // read the window words of B
  logic [12:0] window_start;
  logic [10:0] first_word;
  logic [3:0]  window_end;
  logic [7:0]  bank_read;
  logic [7:0][7:0] bank_address;

  assign window_start = window_group - delay;
  assign first_word = window_start[12:2];
  assign window_end = 4'(window_start[1:0] + LANES - 1);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bank_read <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        bank_read[b] <= stage_valid[2] && (3'(b - first_word[2:0]) <= 3'(window_end[3:2]));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int b = 0; b < 8; b++) begin
      if (stage_valid[2] && !rst && 3'(b - first_word[2:0]) <= 3'(window_end[3:2])) begin
        bank_address[b] <= first_word[10:3] + 8'(b < first_word[2:0]);
      end else begin
        bank_address[b] <= 8'd0;
      end
    end
  end

  assign wb_ce = bank_read;
  assign wb_addr = bank_address;

  // form the base lane's tap terms in two halves
  logic signed [27:0] linear_low_i;
  logic signed [27:0] linear_low_q;
  logic signed [26:0] linear_high_i;
  logic signed [26:0] linear_high_q;
  logic signed [28:0] quadratic_low_i;
  logic signed [28:0] quadratic_low_q;
  logic signed [27:0] quadratic_high_i;
  logic signed [27:0] quadratic_high_q;
  logic signed [25:0] coarse_i;
  logic signed [25:0] coarse_q;
  logic signed [5:0]  base_time_coarse;
  logic signed [7:0]  base_time_low;
  logic signed [6:0]  base_time_high;
  logic signed [8:0]  base_value_low;
  logic signed [7:0]  base_value_high;

  assign base_time_coarse = base_time[13:8];
  assign base_time_low = $signed({1'b0, base_time[6:0]});
  assign base_time_high = base_time[13:7];
  assign base_value_low = $signed({1'b0, base_square[16:9]});
  assign base_value_high = base_square[24:17];

  always_ff @(posedge gated_clk) begin
    linear_low_i <= linear_i * base_time_low;
    linear_low_q <= linear_q * base_time_low;
    linear_high_i <= linear_i * base_time_high;
    linear_high_q <= linear_q * base_time_high;
    quadratic_low_i <= quadratic_i * base_value_low;
    quadratic_low_q <= quadratic_q * base_value_low;
    quadratic_high_i <= quadratic_i * base_value_high;
    quadratic_high_q <= quadratic_q * base_value_high;
    coarse_i <= quadratic_i * base_time_coarse;
    coarse_q <= quadratic_q * base_time_coarse;
  end

  logic signed [33:0] linear_term_i;
  logic signed [33:0] linear_term_q;
  logic signed [35:0] quadratic_term_i;
  logic signed [35:0] quadratic_term_q;

  always_ff @(posedge gated_clk) begin
    linear_term_i <= linear_low_i + (linear_high_i <<< 7);
    linear_term_q <= linear_low_q + (linear_high_q <<< 7);
    quadratic_term_i <= quadratic_low_i + (quadratic_high_i <<< 8);
    quadratic_term_q <= quadratic_low_q + (quadratic_high_q <<< 8);
  end

  // delay the coefficients and rotation
  logic signed [19:0] linear_s3_i;
  logic signed [19:0] linear_s3_q;
  logic signed [19:0] linear_s4_i;
  logic signed [19:0] linear_s4_q;
  logic signed [19:0] quadratic_s3_i;
  logic signed [19:0] quadratic_s3_q;
  logic [4:0]         rotation_s3;
  logic [4:0]         rotation_s4;

  always_ff @(posedge gated_clk) begin
    linear_s3_i <= linear_i;
    linear_s3_q <= linear_q;
    linear_s4_i <= linear_s3_i;
    linear_s4_q <= linear_s3_q;
    quadratic_s3_i <= quadratic_i;
    quadratic_s3_q <= quadratic_q;
    rotation_s3 <= window_start[4:0];
    rotation_s4 <= rotation_s3;
  end

  // rotate the window into the lanes
  logic [LANES-1:0][31:0] samples;

  icic_regen_window #(
    .LANES (LANES)
  ) u_window (
    .bank_data (wb_rdata),
    .rotation  (rotation_s4),
    .samples   (samples)
  );

  // build the lanes
  logic [LANES-1:0][47:0] sums;

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    icic_regen_lane #(
      .OFFSET (j - BASE_LANE)
    ) u_lane (
      .clk              (gated_clk),
      .base_time_low    (base_time[7:0]),
      .base_square_low  (base_square[8:0]),
      .coarse_term_i    (coarse_i),
      .coarse_term_q    (coarse_q),
      .quadratic_i      (quadratic_s3_i),
      .quadratic_q      (quadratic_s3_q),
      .linear_i         (linear_s4_i),
      .linear_q         (linear_s4_q),
      .linear_term_i    (linear_term_i),
      .linear_term_q    (linear_term_q),
      .quadratic_term_i (quadratic_term_i),
      .quadratic_term_q (quadratic_term_q),
      .rst              (rst),
      .sample           (samples[j]),
      .accumulate       (stage_valid[5]),
      .restart          (stage_first[5]),
      .acc              (sums[j])
    );
  end

  // write the residuals into A
  icic_regen_writer #(
    .LANES (LANES)
  ) u_writer (
    .clk          (gated_clk),
    .rst          (rst),
    .begin_run    (launch),
    .slot         (sample_slot),
    .group_ending (stage_valid[4] && stage_last[4]),
    .group_ended  (stage_valid[7] && stage_last[7]),
    .sums         (sums),
    .sr_en        (sr_en),
    .sr_slot      (sr_slot),
    .sr_quad      (sr_quad),
    .sr_data      (sr_data),
    .wa_ce        (wa_ce),
    .wa_we        (wa_we),
    .wa_addr      (wa_addr),
    .wa_wdata     (wa_wdata),
    .last_write   (last_write)
  );

endmodule
