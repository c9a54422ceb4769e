// Transform butterfly datapath

module icic_fft_butterfly (
  input  logic             clk,
  input  logic             inverse,
  input  logic             radix2,
  input  logic [1:0]       shift,
  input  logic [3:0][31:0] column,
  input  logic [7:0][2:0]  cosine [1:3],
  input  logic [7:0][2:0]  sine [1:3],
  output logic [3:0][31:0] result
);

  logic signed [15:0] x_re [4];
  logic signed [15:0] x_im [4];
  logic signed [17:0] column_re [4];
  logic signed [17:0] column_im [4];
  logic signed [17:0] factor_re [4];
  logic signed [17:0] factor_im [4];
  logic [32:0]        round_bit;
  logic [32:0]        bias [1:3];
  logic signed [32:0] product_re [1:3];
  logic signed [32:0] product_im [1:3];
  logic signed [18:0] direct_re;
  logic signed [18:0] direct_im;
  logic signed [18:0] delayed_re;
  logic signed [18:0] delayed_im;
  logic [1:0]         round_high;
  logic [13:0]        round_low;
  logic signed [30:0] term_re [4];
  logic signed [30:0] term_im [4];
  logic signed [18:0] sum_re [4];
  logic signed [18:0] sum_im [4];
  logic signed [18:0] scaled_re [4];
  logic signed [18:0] scaled_im [4];

  // split the column into parts
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      x_re[slot] = column[slot][15:0];
      x_im[slot] = column[slot][31:16];
      column_re[slot] = 18'(x_re[slot]);
      column_im[slot] = 18'(x_im[slot]);
    end
  end

  // The forward butterfly comes ahead of the twiddles. The inverse loads its output register,
  // the multiplier input, with the column directly, a cycle sooner.
  icic_fft_radix4 #(
    .WIDTH   (16),
    .DROP    (0),
    .INVERSE (1'b0)
  ) u_forward (
    .clk       (clk),
    .radix2    (radix2),
    .fill      ('0),
    .in_re     (x_re),
    .in_im     (x_im),
    .bypass    (inverse),
    .bypass_re (column_re),
    .bypass_im (column_im),
    .out_re    (factor_re),
    .out_im    (factor_im)
  );

  // Rounding adds K = 2^(13+shift) once to every output. The inverse adds it to term 0, and
  // its radix-2 passes fill it into the butterfly that lacks term 0.
  assign round_high = (shift == 2'd2) ? 2'd2 : ((shift == 2'd1) ? 2'd1 : 2'd0);
  assign round_low = (shift == 2'd0) ? 14'd8192 : 14'd0;
  assign round_bit = 33'd1 << (6'd13 + 6'(shift));

  always_comb begin
    for (int slot = 1; slot < 4; slot++) begin
      bias[slot] = inverse ? '0 : round_bit;
    end
  end

  // multiply by the twiddles
  for (genvar slot = 1; slot < 4; slot++) begin : g_multiplier
    icic_fft_cmul u_cmul (
      .clk             (clk),
      .data_re         (factor_re[slot]),
      .data_im         (factor_im[slot]),
      .cosine          (cosine[slot]),
      .sine            (sine[slot]),
      .bias            (bias[slot]),
      .product_re      (product_re[slot]),
      .product_im      (product_im[slot])
    );
  end

  // round slot 0, whose twiddle is 1
  always_ff @(posedge clk) begin
    direct_re <= 19'(factor_re[0]) + 19'(round_high);
    direct_im <= 19'(factor_im[0]) + 19'(round_high);
    delayed_re <= direct_re;
    delayed_im <= direct_im;
  end

  // form the inverse terms behind the twiddles
  always_comb begin
    term_re[0] = {delayed_re[16:0], round_low};
    term_im[0] = {delayed_im[16:0], round_low};
    for (int slot = 1; slot < 4; slot++) begin
      term_re[slot] = product_re[slot][30:0];
      term_im[slot] = product_im[slot][30:0];
    end
  end

  icic_fft_radix4 #(
    .WIDTH   (31),
    .DROP    (14),
    .INVERSE (1'b1)
  ) u_inverse (
    .clk       (clk),
    .radix2    (radix2),
    .fill      (round_bit[30:0]),
    .in_re     (term_re),
    .in_im     (term_im),
    .bypass    (1'b0),
    .bypass_re ('{default: '0}),
    .bypass_im ('{default: '0}),
    .out_re    (sum_re),
    .out_im    (sum_im)
  );

  // scale and saturate
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      if (inverse) begin
        scaled_re[slot] = sum_re[slot] >>> shift;
        scaled_im[slot] = sum_im[slot] >>> shift;
      end else if (slot == 0) begin
        scaled_re[slot] = delayed_re >>> shift;
        scaled_im[slot] = delayed_im >>> shift;
      end else begin
        scaled_re[slot] = $signed(product_re[slot][32:14]) >>> shift;
        scaled_im[slot] = $signed(product_im[slot][32:14]) >>> shift;
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      result[slot][15:0] = saturate(scaled_re[slot]);
      result[slot][31:16] = saturate(scaled_im[slot]);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
