// Regenerator lane

module icic_regen_lane #(
  parameter int OFFSET = 0
) (
  input  logic               clk,
  input  logic        [7:0]  base_time_low,
  input  logic        [8:0]  base_square_low,
  input  logic signed [25:0] coarse_term_i,
  input  logic signed [25:0] coarse_term_q,
  input  logic signed [19:0] quadratic_i,
  input  logic signed [19:0] quadratic_q,
  input  logic signed [19:0] linear_i,
  input  logic signed [19:0] linear_q,
  input  logic signed [33:0] linear_term_i,
  input  logic signed [33:0] linear_term_q,
  input  logic signed [35:0] quadratic_term_i,
  input  logic signed [35:0] quadratic_term_q,
  input  logic               rst,
  input  logic        [31:0] sample,
  input  logic               accumulate,
  input  logic               restart,
  output logic        [47:0] acc
);

  function automatic logic signed [15:0] clamp16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end
    if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // encode radix-4 digits as {negative, two, one}
  function automatic logic [7:0][2:0] radix4(input logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      radix4[k][0] = bits[2 * k + 1] ^ bits[2 * k];
      radix4[k][1] = (bits[2 * k + 2] & !bits[2 * k + 1] & !bits[2 * k])
                     | (!bits[2 * k + 2] & bits[2 * k + 1] & bits[2 * k]);
      radix4[k][2] = bits[2 * k + 2] & !(bits[2 * k + 1] & bits[2 * k]);
    end
  endfunction

  // find the lane's remainder step
  // The lane's quadratic time differs from the base lane's by a multiple of
  // the coarse base time, which is shared, and by this small remainder.
  logic signed [19:0] remainder_sum;
  logic signed [3:0]  remainder;

  assign remainder_sum = $signed({11'd0, base_square_low}) + $signed({12'd0, base_time_low}) * (2 * OFFSET)
                         + OFFSET * OFFSET;

  always_ff @(posedge clk) begin
    remainder <= remainder_sum[12:9];
  end

  // form the lane's part of the quadratic term
  logic signed [27:0] curve_step_i;
  logic signed [27:0] curve_step_q;

  always_ff @(posedge clk) begin
    curve_step_i <= coarse_term_i * OFFSET + quadratic_i * remainder;
    curve_step_q <= coarse_term_q * OFFSET + quadratic_q * remainder;
  end

  // form and clamp the tap
  logic signed [34:0] linear_sum_i;
  logic signed [34:0] linear_sum_q;
  logic signed [35:0] quadratic_sum_i;
  logic signed [35:0] quadratic_sum_q;
  logic signed [21:0] tap_i;
  logic signed [21:0] tap_q;
  logic signed [15:0] dev_i;
  logic signed [15:0] dev_q;
  logic [7:0][2:0]    digits_i;
  logic [7:0][2:0]    digits_q;

  assign linear_sum_i = linear_term_i + linear_i * OFFSET;
  assign linear_sum_q = linear_term_q + linear_q * OFFSET;
  assign quadratic_sum_i = quadratic_term_i + curve_step_i;
  assign quadratic_sum_q = quadratic_term_q + curve_step_q;
  assign tap_i = (linear_sum_i >>> 14) + (quadratic_sum_i >>> 17);
  assign tap_q = (linear_sum_q >>> 14) + (quadratic_sum_q >>> 17);

  always_ff @(posedge clk) begin
    dev_i <= clamp16(tap_i);
    dev_q <= clamp16(tap_q);
    digits_i <= radix4(sample[15:0]);
    digits_q <= radix4(sample[31:16]);
  end

  // multiply tap and sample in carry-save form
  logic [2:0][37:0] rows_i;
  logic [2:0][37:0] rows_q;
  logic [37:0]      bias_i;
  logic [37:0]      bias_q;
  logic             add;
  logic             first;

  icic_regen_product #(
    .SUBTRACT (1'b1)
  ) u_product_i (
    .clk      (clk),
    .left_a   (dev_i),
    .digits_a (digits_i),
    .left_b   (dev_q),
    .digits_b (digits_q),
    .rows     (rows_i),
    .bias     (bias_i)
  );

  icic_regen_product #(
    .SUBTRACT (1'b0)
  ) u_product_q (
    .clk      (clk),
    .left_a   (dev_i),
    .digits_a (digits_q),
    .left_b   (dev_q),
    .digits_b (digits_i),
    .rows     (rows_q),
    .bias     (bias_q)
  );

  always_ff @(posedge clk) begin
    first <= restart;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add <= 1'b0;
    end else begin
      add <= accumulate;
    end
  end

  // accumulate the floored product, restarting per group
  logic [15:0]        low_i;
  logic [15:0]        low_q;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;

  assign low_i = 16'(rows_i[0][13:0]) + 16'(rows_i[1][13:0]) + 16'(rows_i[2][13:0]);
  assign low_q = 16'(rows_q[0][13:0]) + 16'(rows_q[1][13:0]) + 16'(rows_q[2][13:0]);

  always_ff @(posedge clk) begin
    if (add) begin
      acc_i <= (first ? 24'sd0 : acc_i) + rows_i[0][37:14] + rows_i[1][37:14] + rows_i[2][37:14] + bias_i[37:14]
               + 24'(low_i[15:14]);
      acc_q <= (first ? 24'sd0 : acc_q) + rows_q[0][37:14] + rows_q[1][37:14] + rows_q[2][37:14] + bias_q[37:14]
               + 24'(low_q[15:14]);
    end
  end

  assign acc = {acc_q, acc_i};

endmodule
