// Transform twiddle lookup

module icic_fft_twiddle #(
  parameter int STEP = 1
) (
  input  logic        clk,
  input  logic [12:0] exponent,
  input  logic        conjugate,
  input  logic        borrow,
  input  logic [2:0]  lent_octant,
  input  logic [14:0] lent_cosine,
  input  logic [13:0] lent_sine,
  output logic [2:0]  read_octant,
  output logic [14:0] read_cosine,
  output logic [13:0] read_sine,
  output logic [14:0] cosine,
  output logic        cosine_negative,
  output logic [14:0] sine,
  output logic        sine_negative
);

  logic [12:0]        exponent_q;
  logic [2:0]         fold_octant;
  logic [10:0]        fold_index;
  logic [10:0]        table_index;
  logic [14:0]        cosine_base;
  logic signed [8:0]  cosine_slope;
  logic               cosine_residual;
  logic [13:0]        sine_base;
  logic signed [8:0]  sine_slope;
  logic               sine_residual;
  logic signed [4:0]  step;
  logic signed [13:0] cosine_rise;
  logic signed [13:0] sine_rise;
  logic [2:0]         segment_octant;
  logic [14:0]        segment_cosine;
  logic signed [9:0]  cosine_part;
  logic               cosine_extra;
  logic [13:0]        segment_sine;
  logic signed [9:0]  sine_part;
  logic               sine_extra;
  logic [2:0]         octant;
  logic [14:0]        cosine_entry;
  logic [13:0]        sine_entry;
  logic               swap;

  always_ff @(posedge clk) begin
    exponent_q <= exponent;
  end

  // fold onto the first octant
  always_ff @(posedge clk) begin
    fold_octant <= exponent_q[12:10];
    if (exponent_q[10]) begin
      fold_index <= 11'd1024 - {1'b0, exponent_q[9:0]};
    end else begin
      fold_index <= {1'b0, exponent_q[9:0]};
    end
  end

  // Exponents that are multiples of STEP fold onto indexes that are, so the low bits are tied
  // and the table shrinks.
  always_comb begin
    table_index = fold_index;
    if (STEP == 4) begin
      table_index[1:0] = 2'b00;
    end else if (STEP == 2) begin
      table_index[0] = 1'b0;
    end
  end

  icic_fft_twiddle_rom u_rom (
    .index           (table_index),
    .cosine_base     (cosine_base),
    .cosine_slope    (cosine_slope),
    .cosine_residual (cosine_residual),
    .sine_base       (sine_base),
    .sine_slope      (sine_slope),
    .sine_residual   (sine_residual)
  );

  // Interpolate within a segment of 16, the sine rounding its rise up by 1/16. The residual bit
  // makes every entry exact.
  assign step = {1'b0, table_index[3:0]};
  assign cosine_rise = cosine_slope * step;
  assign sine_rise = sine_slope * step + 14'sd1;

  always_ff @(posedge clk) begin
    segment_octant <= fold_octant;
    segment_cosine <= cosine_base;
    cosine_part <= 10'(cosine_rise >>> 4);
    cosine_extra <= cosine_residual;
    segment_sine <= sine_base;
    sine_part <= 10'(sine_rise >>> 4);
    sine_extra <= sine_residual;
  end

  always_ff @(posedge clk) begin
    read_octant <= segment_octant;
    read_cosine <= 15'($signed({1'b0, segment_cosine}) + 16'(cosine_part) + $signed({15'b0, cosine_extra}));
    read_sine <= 14'($signed({1'b0, segment_sine}) + 15'(sine_part) + $signed({14'b0, sine_extra}));
  end

  // A borrowed entry serves exponent e + 4096, four octants on.
  always_comb begin
    if (borrow) begin
      octant = lent_octant + 3'd4;
      cosine_entry = lent_cosine;
      sine_entry = lent_sine;
    end else begin
      octant = read_octant;
      cosine_entry = read_cosine;
      sine_entry = read_sine;
    end
  end

  // unfold by octant, conjugate for the inverse
  assign swap = octant[0] ^ octant[1];
  assign cosine = swap ? {1'b0, sine_entry} : cosine_entry;
  assign sine = swap ? cosine_entry : {1'b0, sine_entry};
  assign cosine_negative = octant[1] ^ octant[2];
  assign sine_negative = ~octant[2] ^ conjugate;

endmodule
