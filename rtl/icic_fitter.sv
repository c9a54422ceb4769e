// Basis fitter

module icic_fitter (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,

  input  logic [13:0]       period,
  input  logic              cf_sel,

  output logic              pr_en,
  output logic [7:0]        pr_addr,
  input  logic [44:0]       pr_prev,
  input  logic [44:0]       pr_cur,
  input  logic [44:0]       pr_next,
  input  logic [8:0]        len_prev,
  input  logic [8:0]        len_cur,
  input  logic [8:0]        len_next,

  output logic [1:0]        cf_ce,
  output logic [1:0]        cf_we,
  output logic [1:0][7:0]   cf_addr,
  output logic [1:0][127:0] cf_wdata
);

  typedef enum logic [1:0] {
    DIVIDE,
    SQUARE,
    FIT,
    DRAIN
  } phase_t;

  logic       gated_clk;
  logic       busy;
  phase_t     phase;
  logic [4:0] step;
  logic [8:0] entry;
  logic       half;
  logic       select;

  // reciprocals of the period
  logic [13:0] divisor;
  logic [14:0] remainder;
  logic [15:0] remainder_shifted;
  logic [15:0] remainder_less;
  logic        quotient_bit;
  logic [18:0] ratio;
  logic [18:0] ratio_bits;
  logic [18:0] ratio_square;
  logic [19:0] square_sum;

  // read and capture stages
  logic        issue_half;
  logic        read_valid;
  logic        read_half;
  logic        read_in_prev;
  logic        read_in_next;
  logic        capture_valid;
  logic        capture_half;
  logic [31:0] capture_prev;
  logic [31:0] capture_cur;
  logic [31:0] capture_next;
  logic [12:0] capture_delay;
  logic        capture_in_prev;
  logic        capture_in_next;

  // difference stage
  logic        present_prev;
  logic        present_cur;
  logic        present_next;
  logic signed [18:0] gain_prev;
  logic signed [18:0] gain_cur;
  logic signed [18:0] gain_next;
  logic signed [17:0] linear_diff;
  logic signed [18:0] quadratic_diff;
  logic        diff_valid;
  logic        diff_half;
  logic signed [17:0] diff_linear;
  logic signed [18:0] diff_quadratic;
  logic [15:0] diff_gain;
  logic [12:0] diff_delay;

  // product stage
  logic        product_valid;
  logic        product_half;
  logic signed [28:0] product_linear_low;
  logic signed [27:0] product_linear_high;
  logic signed [28:0] product_quadratic_low;
  logic signed [28:0] product_quadratic_high;
  logic [15:0] product_gain;
  logic [12:0] product_delay;

  // coefficient stage
  logic signed [37:0] linear_full;
  logic signed [37:0] quadratic_full;
  logic        coef_valid;
  logic        coef_half;
  logic signed [19:0] coef_linear;
  logic signed [19:0] coef_quadratic;
  logic [15:0] coef_gain;
  logic [12:0] coef_delay;

  // write stage
  logic signed [36:0] mean_full;
  logic [15:0] mean_gain;
  logic [19:0] held_linear;
  logic [19:0] held_quadratic;
  logic [15:0] held_mean;
  logic        write_valid;
  logic [7:0]  write_addr;
  logic [127:0] write_word;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // divide 2^31 by the period, one quotient bit a cycle
  assign remainder_shifted = {remainder, 1'b0};
  assign remainder_less = remainder_shifted - {2'b00, divisor};
  assign quotient_bit = !remainder_less[15];

  // square the quotient, lowest bit first
  assign square_sum = {1'b0, ratio_square} + (ratio_bits[0] ? {1'b0, ratio} : 20'd0);

  // Read every entry twice, once for the I half and once for the Q half. One set of
  // multipliers then serves both halves, and no capture register has to hold.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      phase <= DIVIDE;
      step <= '0;
      entry <= '0;
      half <= 1'b0;
      pr_en <= 1'b0;
      pr_addr <= '0;
    end else begin
      done <= 1'b0;
      pr_en <= 1'b0;
      pr_addr <= '0;
      if (done) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        phase <= DIVIDE;
        step <= '0;
        entry <= '0;
        half <= 1'b0;
      end else if (busy) begin
        case (phase)
          DIVIDE: begin
            step <= step + 5'd1;
            if (step == 5'd18) begin
              phase <= SQUARE;
              step <= '0;
            end
          end
          SQUARE: begin
            step <= step + 5'd1;
            if (step == 5'd18) begin
              phase <= FIT;
            end
          end
          FIT: begin
            if (entry < len_cur) begin
              pr_en <= 1'b1;
              pr_addr <= entry[7:0];
              issue_half <= half;
              half <= !half;
              if (half) begin
                entry <= entry + 9'd1;
              end
            end else begin
              phase <= DRAIN;
            end
          end
          DRAIN: begin
            if (!pr_en && !read_valid && !capture_valid && !diff_valid && !product_valid && !coef_valid
                && !write_valid) begin
              done <= 1'b1;
            end
          end
        endcase
      end
    end
  end

  // divide and square
  always_ff @(posedge gated_clk) begin
    // Start the remainder at 2^31 >> 19: with a divisor of at least 2^13 the
    // quotient stays below 2^19, so only its 19 low bits are worked out.
    if (start) begin
      divisor <= period[13] ? period : 14'd8192;
      select <= cf_sel;
      remainder <= 15'd4096;
      ratio_square <= '0;
    end else if (busy && phase == DIVIDE) begin
      remainder <= quotient_bit ? remainder_less[14:0] : remainder_shifted[14:0];
      ratio <= {ratio[17:0], quotient_bit};
      ratio_bits <= {ratio[17:0], quotient_bit};
    end else if (busy && phase == SQUARE) begin
      ratio_square <= square_sum[19:1];
      ratio_bits <= {1'b0, ratio_bits[18:1]};
    end
  end

  // flag the entries inside the neighbour lists as they are read
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pr_en;
    end
    read_half <= issue_half;
    read_in_prev <= {1'b0, pr_addr} < len_prev;
    read_in_next <= {1'b0, pr_addr} < len_next;
  end

  // capture the three entries
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
    capture_half <= read_half;
    capture_prev <= pr_prev[44:13];
    capture_cur <= pr_cur[44:13];
    capture_next <= pr_next[44:13];
    capture_delay <= pr_cur[12:0];
    capture_in_prev <= read_in_prev;
    capture_in_next <= read_in_next;
  end

  // select the differences by presence
  assign present_prev = capture_in_prev && (capture_prev != '0);
  assign present_cur = capture_cur != '0;
  assign present_next = capture_in_next && (capture_next != '0);

  assign gain_prev = 19'(signed'(capture_half ? capture_prev[31:16] : capture_prev[15:0]));
  assign gain_cur = 19'(signed'(capture_half ? capture_cur[31:16] : capture_cur[15:0]));
  assign gain_next = 19'(signed'(capture_half ? capture_next[31:16] : capture_next[15:0]));

  always_comb begin
    linear_diff = '0;
    quadratic_diff = '0;
    if (present_prev && present_next) begin
      linear_diff = 18'(gain_next - gain_prev);
      quadratic_diff = gain_next - (gain_cur <<< 1) + gain_prev;
    end else if (present_next) begin
      linear_diff = 18'((gain_next - gain_cur) <<< 1);
    end else if (present_prev) begin
      linear_diff = 18'((gain_cur - gain_prev) <<< 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= capture_valid;
    end
    diff_half <= capture_half;
    diff_linear <= present_cur ? linear_diff : '0;
    diff_quadratic <= present_cur ? quadratic_diff : '0;
    diff_gain <= gain_cur[15:0];
    diff_delay <= present_cur ? capture_delay : '0;
  end

  // multiply, first half: split the reciprocals
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= diff_valid;
    end
    product_half <= diff_half;
    product_linear_low <= diff_linear * signed'({1'b0, ratio[9:0]});
    product_linear_high <= diff_linear * signed'({1'b0, ratio[18:10]});
    product_quadratic_low <= diff_quadratic * signed'({1'b0, ratio_square[8:0]});
    product_quadratic_high <= diff_quadratic * signed'({1'b0, ratio_square[17:9]});
    product_gain <= diff_gain;
    product_delay <= diff_delay;
  end

  // multiply, second half: add and scale
  assign linear_full = (38'(product_linear_high) <<< 10) + 38'(product_linear_low);
  assign quadratic_full = (38'(product_quadratic_high) <<< 9) + 38'(product_quadratic_low);

  // Keep bits 37:18 without saturation: an 18-bit difference times a reciprocal
  // of at most 2^18 stays within 2^17 after the shift.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= product_valid;
    end
    coef_half <= product_half;
    coef_linear <= linear_full[37:18];
    coef_quadratic <= quadratic_full[37:18];
    coef_gain <= product_gain;
    coef_delay <= product_delay;
  end

  // add the mean gain at bit 18, so one carry chain takes both sums
  assign mean_full = 37'(coef_quadratic) * 37'sd21845 + (37'(signed'(coef_gain)) <<< 18);
  assign mean_gain = saturate16(mean_full[36:18]);

  // pack the word when its Q half arrives
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= coef_valid && coef_half;
    end
    if (start) begin
      write_addr <= '0;
    end else if (write_valid) begin
      write_addr <= write_addr + 8'd1;
    end
    held_linear <= coef_linear;
    held_quadratic <= coef_quadratic;
    held_mean <= mean_gain;
    write_word <= {3'b000, coef_quadratic, held_quadratic, coef_linear, held_linear, mean_gain, held_mean,
                   coef_delay};
  end

  // drive the selected coefficient macro, zero elsewhere
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      cf_ce[s] = write_valid && (select == s[0]);
      cf_we[s] = cf_ce[s];
      cf_addr[s] = cf_ce[s] ? write_addr : '0;
      cf_wdata[s] = cf_ce[s] ? write_word : '0;
    end
  end

  function automatic logic [15:0] saturate16(input logic [18:0] value);
    if (value[18:15] != {4{value[15]}}) begin
      return value[18] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

endmodule
