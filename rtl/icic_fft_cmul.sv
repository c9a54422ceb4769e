// Transform complex multiplier

module icic_fft_cmul (
  input  logic               clk,
  input  logic signed [17:0] data_re,
  input  logic signed [17:0] data_im,
  input  logic [7:0][2:0]    cosine,
  input  logic [7:0][2:0]    sine,
  input  logic [32:0]        bias,
  output logic signed [32:0] product_re,
  output logic signed [32:0] product_im
);

  // Twiddles come as radix-4 Booth digits {negative, two, one}, their sign folded in.
  typedef struct packed {
    logic negative;
    logic two;
    logic one;
  } digit_t;

  digit_t [7:0]       cosine_digit;
  digit_t [7:0]       sine_digit;
  logic [18:0][32:0]  rows_re;
  logic [18:0][32:0]  rows_im;
  logic [2:0][32:0]   left_re;
  logic [2:0][32:0]   left_im;
  logic [2:0][32:0]   left_re_q;
  logic [2:0][32:0]   left_im_q;

  assign cosine_digit = cosine;
  assign sine_digit = sine;

  // One partial product row, its sign bit inverted so that a constant replaces sign extension.
  function automatic logic [32:0] partial(input logic signed [17:0] data, input digit_t digit, input int index);
    logic [18:0] magnitude;
    logic [18:0] bits;
    if (digit.one) begin
      magnitude = {data[17], data};
    end else if (digit.two) begin
      magnitude = {data, 1'b0};
    end else begin
      magnitude = '0;
    end
    bits = magnitude ^ {19{digit.negative}};
    bits[18] = ~bits[18];
    return 33'(bits) << (2 * index);
  endfunction

  function automatic logic [32:0] negations(input digit_t [7:0] digits, input logic flip);
    logic [32:0] bits;
    bits = '0;
    for (int index = 0; index < 8; index++) begin
      bits[2 * index] = digits[index].negative ^ flip;
    end
    return bits;
  endfunction

  // Sign bits of the 16 rows sit at 18 + 2i, two at each. The bias (rounding) stays below bit 18.
  localparam logic [32:0] SIGN_FIX = 33'(-(33'h5555 << 19));

  // form the rows of re = I cos - Q sin and im = I sin + Q cos
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      digit_t minus_sine;
      minus_sine = sine_digit[index];
      minus_sine.negative = ~minus_sine.negative;
      rows_re[index] = partial(data_re, cosine_digit[index], index);
      rows_re[8 + index] = partial(data_im, minus_sine, index);
      rows_im[index] = partial(data_re, sine_digit[index], index);
      rows_im[8 + index] = partial(data_im, cosine_digit[index], index);
    end
    rows_re[16] = negations(cosine_digit, 1'b0);
    rows_re[17] = negations(sine_digit, 1'b1);
    rows_re[18] = SIGN_FIX | bias;
    rows_im[16] = negations(sine_digit, 1'b0);
    rows_im[17] = negations(cosine_digit, 1'b0);
    rows_im[18] = SIGN_FIX | bias;
  end

  // Reduce to three rows, so that the last compressor level goes with the carry-propagate add.
  icic_fft_csa #(.ROWS(19), .WIDTH(33), .LEFT(3)) u_tree_re (.rows(rows_re), .sums(left_re));
  icic_fft_csa #(.ROWS(19), .WIDTH(33), .LEFT(3)) u_tree_im (.rows(rows_im), .sums(left_im));

  always_ff @(posedge clk) begin
    left_re_q <= left_re;
    left_im_q <= left_im;
  end

  always_ff @(posedge clk) begin
    product_re <= left_re_q[0] + left_re_q[1] + left_re_q[2];
    product_im <= left_im_q[0] + left_im_q[1] + left_im_q[2];
  end

endmodule
