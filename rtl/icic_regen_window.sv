// Regenerator window rotation

module icic_regen_window #(
  parameter int LANES = 8
) (
  input  logic [7:0][127:0]      bank_data,
  input  logic [4:0]             rotation,
  output logic [LANES-1:0][31:0] samples
);

  localparam int WORDS = (LANES + 6) / 4;

  // pick the window words in order, starting at the bank of the first
  logic [WORDS-1:0][127:0] words;
  logic [4*WORDS-1:0][31:0] window;

  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      words[k] = bank_data[3'(rotation[4:2] + k)];
    end
  end

  assign window = words;

  // shift each lane's sample into place
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      samples[j] = window[rotation[1:0] + j];
    end
  end

endmodule
