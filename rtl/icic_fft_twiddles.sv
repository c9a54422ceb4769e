// Transform twiddles for the three multipliers

module icic_fft_twiddles (
  input  logic        clk,
  input  logic [2:0]  kind,
  input  logic        conjugate,
  input  logic [10:0] butterfly,
  output logic [7:0][2:0] cosine [1:3],
  output logic [7:0][2:0] sine [1:3]
);

  logic [12:0] exponent [1:3];
  logic        radix2;
  logic        radix2_q [4];
  logic [2:0]  read_octant [1:3];
  logic [14:0] read_cosine [1:3];
  logic [13:0] read_sine [1:3];
  logic [14:0] unit_cosine [1:3];
  logic        unit_cosine_negative [1:3];
  logic [14:0] unit_sine [1:3];
  logic        unit_sine_negative [1:3];

  // Radix-4 passes need W(e), W(2e) and W(3e) with e even, so units 2 and 3 hold a quarter and
  // a half table. In radix-2 passes unit 1 looks up W(q), unit 3 turns the same entry into
  // W(q + 4096) and unit 2 gives W(4096).
  assign radix2 = (kind == 3'd0);

  always_comb begin
    exponent[1] = '0;
    exponent[2] = '0;
    exponent[3] = '0;
    case (kind)
      3'd0: begin
        exponent[1] = {2'b0, butterfly};
        exponent[2] = 13'd4096;
      end
      3'd1: exponent[1] = {2'b0, butterfly[9:0], 1'b0};
      3'd2: exponent[1] = {2'b0, butterfly[7:0], 3'b0};
      3'd3: exponent[1] = {2'b0, butterfly[5:0], 5'b0};
      3'd4: exponent[1] = {2'b0, butterfly[3:0], 7'b0};
      3'd5: exponent[1] = {2'b0, butterfly[1:0], 9'b0};
      default: ;
    endcase
    if (!radix2) begin
      exponent[2] = exponent[1] << 1;
      exponent[3] = exponent[1] + (exponent[1] << 1);
    end
  end

  // delay the radix-2 flag along the lookup
  always_ff @(posedge clk) begin
    radix2_q[0] <= radix2;
    for (int stage = 1; stage < 4; stage++) begin
      radix2_q[stage] <= radix2_q[stage - 1];
    end
  end

  for (genvar unit = 1; unit < 4; unit++) begin : g_unit
    icic_fft_twiddle #(
      .STEP ((unit == 1) ? 1 : ((unit == 2) ? 4 : 2))
    ) u_twiddle (
      .clk             (clk),
      .exponent        (exponent[unit]),
      .conjugate       (conjugate),
      .borrow          ((unit == 3) ? radix2_q[3] : 1'b0),
      .lent_octant     (read_octant[1]),
      .lent_cosine     (read_cosine[1]),
      .lent_sine       (read_sine[1]),
      .read_octant     (read_octant[unit]),
      .read_cosine     (read_cosine[unit]),
      .read_sine       (read_sine[unit]),
      .cosine          (unit_cosine[unit]),
      .cosine_negative (unit_cosine_negative[unit]),
      .sine            (unit_sine[unit]),
      .sine_negative   (unit_sine_negative[unit])
    );
  end

  // Booth digits {negative, two, one} of the signed twiddles, ready for the multipliers
  function automatic logic [7:0][2:0] booth(input logic [14:0] magnitude, input logic negate);
    logic [7:0][2:0] digits;
    for (int index = 0; index < 8; index++) begin
      logic [2:0] triple;
      triple = 3'({1'b0, magnitude, 1'b0} >> (2 * index));
      digits[index][0] = triple[1] ^ triple[0];
      digits[index][1] = (triple == 3'b011) || (triple == 3'b100);
      digits[index][2] = triple[2] ^ negate;
    end
    return digits;
  endfunction

  always_ff @(posedge clk) begin
    for (int slot = 1; slot < 4; slot++) begin
      cosine[slot] <= booth(unit_cosine[slot], unit_cosine_negative[slot]);
      sine[slot] <= booth(unit_sine[slot], unit_sine_negative[slot]);
    end
  end

endmodule
