// Regenerator carry-save product

module icic_regen_product #(
  parameter bit SUBTRACT = 1'b0
) (
  input  logic                    clk,
  input  logic signed [15:0]      left_a,
  input  logic        [7:0][2:0]  digits_a,
  input  logic signed [15:0]      left_b,
  input  logic        [7:0][2:0]  digits_b,
  output logic        [2:0][37:0] rows,
  output logic        [37:0]      bias
);

  // Every row is sign-extended by flipping its top bit, which adds 2^16 at
  // the row's place, and the bias takes that back. The sum keeps 38 bits,
  // so bits 14 and up give the floored product to 24 bits without resolving
  // the sign first.
  assign bias = 38'(-(64'd2 * 64'd65536 * 64'd21845));

  // compress three rows to two, or trace the bits that can be set
  function automatic logic [1:0][37:0] compress(input logic [37:0] a, input logic [37:0] b, input logic [37:0] c,
                                                input bit masks);
    logic [37:0] bit_carry;
    bit_carry = (a & b) | (a & c) | (b & c);
    compress[0] = masks ? a | b | c : a ^ b ^ c;
    compress[1] = {bit_carry[36:0], 1'b0};
  endfunction

  // reduce 18 rows to 3
  function automatic logic [2:0][37:0] reduce(input logic [17:0][37:0] start, input bit masks);
    logic [11:0][37:0] level1;
    logic [7:0][37:0]  level2;
    logic [5:0][37:0]  level3;
    logic [3:0][37:0]  level4;
    for (int g = 0; g < 6; g++) begin
      level1[2 * g +: 2] = compress(start[3 * g], start[3 * g + 1], start[3 * g + 2], masks);
    end
    for (int g = 0; g < 4; g++) begin
      level2[2 * g +: 2] = compress(level1[3 * g], level1[3 * g + 1], level1[3 * g + 2], masks);
    end
    for (int g = 0; g < 2; g++) begin
      level3[2 * g +: 2] = compress(level2[3 * g], level2[3 * g + 1], level2[3 * g + 2], masks);
    end
    level3[5:4] = level2[7:6];
    for (int g = 0; g < 2; g++) begin
      level4[2 * g +: 2] = compress(level3[3 * g], level3[3 * g + 1], level3[3 * g + 2], masks);
    end
    reduce[1:0] = compress(level4[0], level4[1], level4[2], masks);
    reduce[2] = level4[3];
  endfunction

  // mark the bits each start row can set
  function automatic logic [17:0][37:0] start_masks();
    for (int k = 0; k < 8; k++) begin
      start_masks[k] = 38'h1ffff << (2 * k);
      start_masks[8 + k] = 38'h1ffff << (2 * k);
    end
    start_masks[16] = 38'h5555;
    start_masks[17] = 38'h5555;
  endfunction

  localparam logic [2:0][37:0] KEPT = reduce(start_masks(), 1'b1);

  // form the row of one digit
  // The subtracted product flips the sign of every digit that is not zero.
  function automatic logic [17:0] digit_row(input logic signed [15:0] left, input logic [2:0] digit, input bit negate);
    logic [16:0] wide;
    logic        negative;
    wide = 17'(left);
    negative = negate ? (digit[1] | digit[0]) & !digit[2] : digit[2];
    for (int i = 0; i < 17; i++) begin
      digit_row[i] = ((digit[0] & wide[i]) | (digit[1] & (i > 0 ? wide[i - 1] : 1'b0))) ^ negative;
    end
    digit_row[16] = !digit_row[16];
    digit_row[17] = negative;
  endfunction

  logic [17:0][37:0] start;
  logic [2:0][37:0]  sums;

  // build the digit rows and their sign bits
  always_comb begin
    logic [17:0] row;
    start[16] = '0;
    start[17] = '0;
    for (int k = 0; k < 8; k++) begin
      row = digit_row(left_a, digits_a[k], 1'b0);
      start[k] = 38'(row[16:0]) << (2 * k);
      start[16][2 * k] = row[17];
      row = digit_row(left_b, digits_b[k], SUBTRACT);
      start[8 + k] = 38'(row[16:0]) << (2 * k);
      start[17][2 * k] = row[17];
    end
    sums = reduce(start, 1'b0);
  end

  // register only the bits that can be set
  logic kept [3][38];

  for (genvar r = 0; r < 3; r++) begin : g_row
    for (genvar b = 0; b < 38; b++) begin : g_bit
      if (KEPT[r][b]) begin : g_kept
        always_ff @(posedge clk) begin
          kept[r][b] <= sums[r][b];
        end
      end else begin : g_zero
        assign kept[r][b] = 1'b0;
      end
      assign rows[r][b] = kept[r][b];
    end
  end

endmodule
