// Equalizer weight unit

module icic_weight (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,

  output logic [7:0]        wb_ce,
  output logic [7:0]        wb_we,
  output logic [7:0][7:0]   wb_addr,
  output logic [7:0][127:0] wb_wdata,
  input  logic [7:0][127:0] wb_rdata,

  output logic [3:0]        rs_ce,
  output logic [3:0]        rs_we,
  output logic [3:0][10:0]  rs_addr,
  output logic [3:0][38:0]  rs_wdata
);

  localparam int DEPTH = 9;

  logic        gated_clk;
  logic        busy;
  logic        issuing;
  logic [12:0] position;
  logic [DEPTH-1:0] valid;

  // read stage
  logic [7:0]  read_bank;
  logic [7:0]  read_addr;
  logic [1:0]  read_sample;
  logic [31:0] capture_select;
  logic [31:0] sample_select;

  // square stages
  logic [31:0] sample;
  logic [31:0] square_sample;
  logic [14:0] square_high [2];
  logic signed [16:0] square_cross [2];
  logic [15:0] square_low [2];
  logic [31:0] energy_sample;
  logic [31:0] energy;

  // normalize and table stages
  logic [4:0]  exponent;
  logic [31:0] normalized;
  logic [31:0] scale_sample;
  logic [4:0]  scale_exponent;
  logic [7:0]  scale_index;
  logic [14:0] reciprocal;
  logic [31:0] table_sample;
  logic [4:0]  table_exponent;
  logic [7:0]  table_index;
  logic [14:0] table_reciprocal;
  logic [3:0]  table_shift;

  // product stages
  logic signed [22:0] product_low [2];
  logic signed [22:0] product_high [2];
  logic [31:0] product_sample;
  logic [4:0]  product_exponent;
  logic [7:0]  product_index;
  logic [3:0]  product_shift;
  logic signed [31:0] weight_full [2];
  logic [4:0]  weight_exponent;
  logic [7:0]  weight_index;
  logic [3:0]  weight_shift;
  logic [11:0] weight_value [2];

  // write stage
  logic        write_valid;
  logic [12:0] write_position;
  logic [12:0] write_carrier;
  logic [36:0] write_word;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // walk B one position per cycle, reading the word of every position
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      valid <= '0;
      read_bank <= '0;
      read_addr <= '0;
    end else begin
      done <= 1'b0;
      valid <= {valid[DEPTH-2:0], issuing};
      read_bank <= '0;
      read_addr <= '0;
      if (done) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        issuing <= 1'b1;
      end else if (busy && !issuing && valid == '0 && !write_valid) begin
        done <= 1'b1;
      end
      if (issuing) begin
        read_bank <= 8'(1) << position[4:2];
        read_addr <= position[12:5];
        if (position == 13'd8191) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      position <= '0;
    end else if (issuing) begin
      position <= position + 13'd1;
    end
    read_sample <= position[1:0];
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        capture_select[4*b + j] <= read_bank[b] && read_sample == 2'(j);
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wb_ce[b] = read_bank[b];
      wb_addr[b] = read_bank[b] ? read_addr : '0;
    end
  end

  assign wb_we = '0;
  assign wb_wdata = '0;

  // pick the sample out of the eight banks, one AND-OR tree per bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      for (int t = 0; t < 32; t++) begin
        column[t] = wb_rdata[t / 4][32 * (t % 4) + i];
      end
      sample_select[i] = |(column & capture_select);
    end
  end

  always_ff @(posedge gated_clk) begin
    sample <= sample_select;
  end

  // Square, first half: with x = 256h + l, h signed and l unsigned, x^2 = h^2 2^16 + h l 2^9 + l^2.
  // Two byte squares and one cross product take far fewer cells than two 16 x 8 products.
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      square_high[c] <= 15'(signed'(sample[16*c+8 +: 8]) * signed'(sample[16*c+8 +: 8]));
      square_cross[c] <= signed'(sample[16*c+8 +: 8]) * signed'({1'b0, sample[16*c +: 8]});
      square_low[c] <= sample[16*c +: 8] * sample[16*c +: 8];
    end
    square_sample <= sample;
  end

  // square, second half: sum the energy
  always_ff @(posedge gated_clk) begin
    energy <= {square_high[0], 16'h0000} + 32'(signed'(square_cross[0]) <<< 9) + 32'(square_low[0])
              + {square_high[1], 16'h0000} + 32'(signed'(square_cross[1]) <<< 9) + 32'(square_low[1]);
    energy_sample <= square_sample;
  end

  // find the exponent and mantissa index
  always_comb begin
    exponent = '0;
    for (int i = 1; i < 32; i++) begin
      if (energy[i]) begin
        exponent = 5'(i);
      end
    end
  end

  assign normalized = energy << ~exponent;

  always_ff @(posedge gated_clk) begin
    scale_exponent <= exponent;
    scale_index <= normalized[30:23];
    scale_sample <= energy_sample;
  end

  // look up the reciprocal, and the shift g less 5
  icic_weight_reciprocal u_reciprocal (
    .index (scale_index),
    .value (reciprocal)
  );

  always_ff @(posedge gated_clk) begin
    table_reciprocal <= reciprocal;
    table_shift <= 4'((6'(scale_exponent) + 6'd2) >> 1) - 4'd1;
    table_exponent <= scale_exponent;
    table_index <= scale_index;
    table_sample <= scale_sample;
  end

  // Multiply by the reciprocal, first half. Every table value lies in [2^14, 2^15), so bit 14
  // is added as a shifted sample and only bits 13:0 are multiplied.
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 2; c++) begin
      product_low[c] <= signed'(table_sample[16*c +: 16]) * signed'({1'b0, table_reciprocal[6:0]});
      product_high[c] <= signed'(table_sample[16*c +: 16]) * signed'({1'b0, table_reciprocal[13:7]});
    end
    product_sample <= table_sample;
    product_shift <= table_shift;
    product_exponent <= table_exponent;
    product_index <= table_index;
  end

  // multiply, second half: form conj(H) Rt
  always_ff @(posedge gated_clk) begin
    weight_full[0] <= (32'(signed'(product_sample[15:0])) <<< 14) + (32'(product_high[0]) <<< 7)
                      + 32'(product_low[0]);
    weight_full[1] <= 32'sd0 - (32'(signed'(product_sample[31:16])) <<< 14) - (32'(product_high[1]) <<< 7)
                      - 32'(product_low[1]);
    weight_shift <= product_shift;
    weight_exponent <= product_exponent;
    weight_index <= product_index;
  end

  // shift by 5 plus the table shift, saturate to 12 bits
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      weight_value[c] = saturate12(27'(weight_full[c] >>> 5) >>> weight_shift);
    end
  end

  // write the response word of carrier bin(p) ^ 4096
  assign write_carrier = carrier_of(write_position);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= valid[DEPTH-1];
    end
    if (start) begin
      write_position <= '0;
    end else if (write_valid) begin
      write_position <= write_position + 13'd1;
    end
    write_word <= {weight_index, weight_exponent, weight_value[1], weight_value[0]};
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rs_ce[m] = write_valid && write_carrier[1:0] == 2'(m);
      rs_we[m] = rs_ce[m];
      rs_addr[m] = rs_ce[m] ? write_carrier[12:2] : '0;
      rs_wdata[m] = rs_ce[m] ? {2'b00, write_word} : '0;
    end
  end

  function automatic logic [12:0] carrier_of(input logic [12:0] p);
    logic [12:0] b;
    b = {p[1:0], p[3:2], p[5:4], p[7:6], p[9:8], p[11:10], p[12]};
    return b ^ 13'h1000;
  endfunction

  function automatic logic [11:0] saturate12(input logic signed [26:0] value);
    if (value > 27'sd2047) begin
      return 12'h7ff;
    end
    if (value < -27'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

endmodule
