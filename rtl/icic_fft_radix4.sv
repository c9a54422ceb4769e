// Transform butterfly adders

module icic_fft_radix4 #(
  parameter int WIDTH   = 16,
  parameter int DROP    = 0,
  parameter bit INVERSE = 1'b0
) (
  input  logic                         clk,
  input  logic                         radix2,
  input  logic signed [WIDTH-1:0]      fill,
  input  logic signed [WIDTH-1:0]      in_re [4],
  input  logic signed [WIDTH-1:0]      in_im [4],
  input  logic                         bypass,
  input  logic signed [WIDTH+1-DROP:0] bypass_re [4],
  input  logic signed [WIDTH+1-DROP:0] bypass_im [4],
  output logic signed [WIDTH+1-DROP:0] out_re [4],
  output logic signed [WIDTH+1-DROP:0] out_im [4]
);

  logic                    split_inputs;
  logic                    split_pairs;
  logic signed [WIDTH-1:0] lead_re;
  logic signed [WIDTH-1:0] lead_im;
  logic signed [WIDTH-1:0] x_re [4];
  logic signed [WIDTH-1:0] x_im [4];
  logic signed [WIDTH:0]   pair_re [4];
  logic signed [WIDTH:0]   pair_im [4];
  logic signed [WIDTH:0]   first_re [4];
  logic signed [WIDTH:0]   first_im [4];
  logic signed [WIDTH:0]   second_re [4];
  logic signed [WIDTH:0]   second_im [4];
  logic signed [WIDTH+1:0] sum_re [4];
  logic signed [WIDTH+1:0] sum_im [4];

  // Radix-2 passes run two butterflies on masked operands. The inverse one masks inputs and
  // pairs 0, 1 into outputs 0, 2 and 2, 3 into outputs 1, 3, with fill (the rounding) standing
  // in for input 0 in the second pair. The forward one masks pairs and gives x0 + x2, x0 - x2,
  // -(x1 + x3) and j(x1 - x3); word order and twiddles absorb the signs.
  assign split_inputs = INVERSE && radix2;
  assign split_pairs = !INVERSE && radix2;
  assign lead_re = split_inputs ? fill : in_re[0];
  assign lead_im = split_inputs ? fill : in_im[0];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      x_re[index] = split_inputs ? '0 : in_re[index];
      x_im[index] = split_inputs ? '0 : in_im[index];
    end
  end

  always_ff @(posedge clk) begin
    pair_re[0] <= in_re[0] + x_re[2];
    pair_im[0] <= in_im[0] + x_im[2];
    pair_re[1] <= lead_re - in_re[2];
    pair_im[1] <= lead_im - in_im[2];
    pair_re[2] <= in_re[1] + x_re[3];
    pair_im[2] <= in_im[1] + x_im[3];
    pair_re[3] <= x_re[1] - in_re[3];
    pair_im[3] <= x_im[1] - in_im[3];
  end

  // give outputs 0, 1 a first pair and outputs 2, 3 a second
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      first_re[slot] = pair_re[slot % 2];
      first_im[slot] = pair_im[slot % 2];
      second_re[slot] = pair_re[2 + slot % 2];
      second_im[slot] = pair_im[2 + slot % 2];
      if (split_pairs) begin
        if (slot < 2) begin
          second_re[slot] = '0;
          second_im[slot] = '0;
        end else begin
          first_re[slot] = '0;
          first_im[slot] = '0;
        end
      end
    end
  end

  // rotate a3 by -j into y1 and by j into y3, the other way round in the inverse
  always_comb begin
    sum_re[0] = (WIDTH+2)'(first_re[0]) + second_re[0];
    sum_im[0] = (WIDTH+2)'(first_im[0]) + second_im[0];
    sum_re[2] = (WIDTH+2)'(first_re[2]) - second_re[2];
    sum_im[2] = (WIDTH+2)'(first_im[2]) - second_im[2];
    if (INVERSE) begin
      sum_re[1] = (WIDTH+2)'(first_re[1]) - second_im[1];
      sum_im[1] = (WIDTH+2)'(first_im[1]) + second_re[1];
      sum_re[3] = (WIDTH+2)'(first_re[3]) + second_im[3];
      sum_im[3] = (WIDTH+2)'(first_im[3]) - second_re[3];
    end else begin
      sum_re[1] = (WIDTH+2)'(first_re[1]) + second_im[1];
      sum_im[1] = (WIDTH+2)'(first_im[1]) - second_re[1];
      sum_re[3] = (WIDTH+2)'(first_re[3]) - second_im[3];
      sum_im[3] = (WIDTH+2)'(first_im[3]) + second_re[3];
    end
  end

  // keep only the bits that are read, or load the bypass
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (bypass) begin
        out_re[slot] <= bypass_re[slot];
        out_im[slot] <= bypass_im[slot];
      end else begin
        out_re[slot] <= sum_re[slot][WIDTH+1:DROP];
        out_im[slot] <= sum_im[slot][WIDTH+1:DROP];
      end
    end
  end

endmodule
