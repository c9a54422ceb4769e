// Transform lane transposer

module icic_fft_transpose (
  input  logic             clk,
  input  logic             transpose,
  input  logic [1:0]       phase,
  input  logic [3:0][31:0] in_word,
  output logic [3:0][31:0] out_word
);

  logic [31:0]       skew_1;
  logic [1:0][31:0]  skew_2;
  logic [2:0][31:0]  skew_3;
  logic [3:0][31:0]  skewed;
  logic [3:0][31:0]  rotated;
  logic [2:0][31:0]  deskew_0;
  logic [1:0][31:0]  deskew_1;
  logic [31:0]       deskew_2;

  // delay lane j by j cycles
  always_ff @(posedge clk) begin
    skew_1 <= in_word[1];
    skew_2 <= {skew_2[0], in_word[2]};
    skew_3 <= {skew_3[1:0], in_word[3]};
  end

  assign skewed[0] = in_word[0];
  assign skewed[1] = skew_1;
  assign skewed[2] = skew_2[1];
  assign skewed[3] = skew_3[2];

  // Lane j now holds row (phase - j) of its group, and that row's output lane is its row number.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (transpose) begin
        rotated[lane] = skewed[2'(phase - 2'(lane))];
      end else begin
        rotated[lane] = skewed[lane];
      end
    end
  end

  // delay lane i by 3 - i cycles
  always_ff @(posedge clk) begin
    deskew_0 <= {deskew_0[1:0], rotated[0]};
    deskew_1 <= {deskew_1[0], rotated[1]};
    deskew_2 <= rotated[2];
  end

  assign out_word[0] = deskew_0[2];
  assign out_word[1] = deskew_1[1];
  assign out_word[2] = deskew_2;
  assign out_word[3] = rotated[3];

endmodule
