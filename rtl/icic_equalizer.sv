// Equalizer

module icic_equalizer (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,

  input  logic              final_pass,
  input  logic [1:0]        constellation,
  input  logic [12:0]       first,
  input  logic [12:0]       last,

  output logic [7:0]        wb_ce,
  output logic [7:0]        wb_we,
  output logic [7:0][7:0]   wb_addr,
  output logic [7:0][127:0] wb_wdata,
  input  logic [7:0][127:0] wb_rdata,

  output logic [7:0]        wa_ce,
  output logic [7:0]        wa_we,
  output logic [7:0][7:0]   wa_addr,
  output logic [7:0][127:0] wa_wdata,

  output logic [3:0]        rs_ce,
  output logic [3:0]        rs_we,
  output logic [3:0][10:0]  rs_addr,
  output logic [3:0][38:0]  rs_wdata,
  input  logic [3:0][38:0]  rs_rdata,

  output logic              eo_valid,
  output logic [47:0]       eo_data,
  output logic              eo_last,
  input  logic              eo_ready
);

  logic        gated_clk;
  logic        busy;
  logic        output_pass;
  logic [1:0]  order;
  logic [12:0] first_carrier;
  logic [12:0] last_carrier;

  // issue
  logic        issuing;
  logic [12:0] item;
  logic [12:0] next_out;
  logic        hold;
  logic        drop;
  logic [12:0] issue_item;
  logic [12:0] issue_position;
  logic [12:0] issue_carrier;
  logic        issue_end;

  // read stage
  logic        read_valid;
  logic [7:0]  read_bank;
  logic [7:0]  read_addr;
  logic [1:0]  read_sample;
  logic [3:0]  read_macro;
  logic [10:0] read_resp_addr;
  logic        read_active;
  logic        read_last;

  // capture stage
  logic        capture_valid;
  logic [31:0] capture_select;
  logic [3:0]  capture_macro;
  logic        capture_active;
  logic        capture_last;
  logic [31:0] sample_select;
  logic [36:0] resp_select;

  // sample stage
  logic        sample_valid;
  logic [31:0] sample;
  logic [36:0] resp;
  logic        sample_active;
  logic        sample_last;
  logic signed [15:0] y_i;
  logic signed [15:0] y_q;
  logic signed [11:0] w_i;
  logic signed [11:0] w_q;
  logic [4:0]  resp_exponent;
  logic [7:0]  resp_index;
  logic [4:0]  shift_amount;
  logic [16:0] csi_wide;

  // partial product stage
  logic        partial_valid;
  logic signed [23:0] partial_low [2];
  logic signed [22:0] partial_high [2];
  logic [4:0]  partial_shift;
  logic [15:0] partial_csi;
  logic        partial_active;
  logic        partial_last;

  // product stage
  logic        product_valid;
  logic signed [27:0] product [2];
  logic [4:0]  product_shift;
  logic [15:0] product_csi;
  logic        product_active;
  logic        product_last;

  // shift stage
  logic signed [33:0] scaled [2];
  logic        shift_valid;
  logic signed [17:0] shift_value [2];
  logic        shift_round;
  logic [15:0] shift_csi;
  logic        shift_active;
  logic        shift_last;

  // equalized stage, which is also the output register
  logic [15:0] rounded [2];
  logic [31:0] equalized;
  logic        equalized_active;
  logic [15:0] equalized_csi;

  // decision and write
  logic [31:0] decision;
  logic        decision_valid;
  logic        slice_valid;
  logic [1:0]  pack_count;
  logic [3:0][27:0] pack;
  logic [10:0] write_word;
  logic [7:0]  write_bank;
  logic [7:0]  write_addr;
  logic        write_valid;
  logic        write_valid_last;
  logic        empty;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // In the output pass a carrier that reaches the output register while it is
  // held is dropped, every later one in flight is flushed, and the walk resumes
  // from the dropped carrier. This costs a few bubbles after each stall but
  // keeps enables off the whole pipeline.
  assign hold = eo_valid && !eo_ready;
  assign drop = shift_valid && hold;
  assign issue_item = drop ? next_out : item;

  // map the item to its position and carrier
  assign issue_position = output_pass ? position_of(issue_item ^ 13'h1000) : issue_item;
  assign issue_carrier = output_pass ? issue_item : carrier_of(issue_item);
  assign issue_end = issue_item == (output_pass ? last_carrier : 13'd8191);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      issuing <= 1'b0;
      empty <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= '0;
      read_addr <= '0;
      read_macro <= '0;
      read_resp_addr <= '0;
    end else begin
      done <= 1'b0;
      read_valid <= 1'b0;
      read_bank <= '0;
      read_addr <= '0;
      read_macro <= '0;
      read_resp_addr <= '0;
      empty <= 1'b0;
      if (done) begin
        busy <= 1'b0;
      end else if (start) begin
        busy <= 1'b1;
        issuing <= !final_pass || first <= last;
        empty <= final_pass && first > last;
      end else if (empty || (output_pass ? eo_valid && eo_ready && eo_last : write_valid_last)) begin
        done <= 1'b1;
      end
      if (issuing || drop) begin
        read_valid <= 1'b1;
        read_bank <= 8'(1) << issue_position[4:2];
        read_addr <= issue_position[12:5];
        read_macro <= 4'(1) << issue_carrier[1:0];
        read_resp_addr <= issue_carrier[12:2];
        issuing <= !issue_end;
      end
    end
  end

  // hold the pass settings and count the walk
  always_ff @(posedge gated_clk) begin
    if (start) begin
      output_pass <= final_pass;
      order <= constellation;
      first_carrier <= first;
      last_carrier <= last;
      item <= final_pass ? first : '0;
      next_out <= first;
    end else begin
      if (issuing || drop) begin
        item <= issue_item + 13'd1;
      end
      if (shift_valid && !hold) begin
        next_out <= next_out + 13'd1;
      end
    end
    read_sample <= issue_position[1:0];
    read_active <= issue_carrier >= first_carrier && issue_carrier <= last_carrier;
    read_last <= issue_item == last_carrier;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wb_ce[b] = read_bank[b];
      wb_addr[b] = read_bank[b] ? read_addr : '0;
    end
    for (int m = 0; m < 4; m++) begin
      rs_ce[m] = read_macro[m];
      rs_addr[m] = read_macro[m] ? read_resp_addr : '0;
    end
  end

  assign wb_we = '0;
  assign wb_wdata = '0;
  assign rs_we = '0;
  assign rs_wdata = '0;

  // register the read data selects
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid && !drop;
    end
    for (int b = 0; b < 8; b++) begin
      for (int j = 0; j < 4; j++) begin
        capture_select[4*b + j] <= read_bank[b] && read_sample == 2'(j);
      end
    end
    capture_macro <= read_macro;
    capture_active <= read_active;
    capture_last <= read_last;
  end

  // pick the sample and the response word, one AND-OR tree per bit
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [31:0] column;
      for (int t = 0; t < 32; t++) begin
        column[t] = wb_rdata[t / 4][32 * (t % 4) + i];
      end
      sample_select[i] = |(column & capture_select);
    end
    for (int i = 0; i < 37; i++) begin
      logic [3:0] column;
      for (int m = 0; m < 4; m++) begin
        column[m] = rs_rdata[m][i];
      end
      resp_select[i] = |(column & capture_macro);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= capture_valid && !drop;
    end
    sample <= sample_select;
    resp <= resp_select;
    sample_active <= capture_active;
    sample_last <= capture_last;
  end

  // unpack Y and the response, derive the shift plus 5 and the channel state
  assign y_i = sample[15:0];
  assign y_q = sample[31:16];
  assign w_i = resp[11:0];
  assign w_q = resp[23:12];
  assign resp_exponent = resp[28:24];
  assign resp_index = resp[36:29];
  assign shift_amount = resp_exponent - 5'((6'(resp_exponent) + 6'd2) >> 1) + 5'd1;
  assign csi_wide = {1'b1, resp_index, 8'h00} >> ~resp_exponent;

  // multiply, first half: the weight split at bit 6, the two products of each part summed
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= sample_valid && !drop;
    end
    partial_low[0] <= 24'(y_i * signed'({1'b0, w_i[5:0]})) - 24'(y_q * signed'({1'b0, w_q[5:0]}));
    partial_high[0] <= 23'(y_i * signed'(w_i[11:6])) - 23'(y_q * signed'(w_q[11:6]));
    partial_low[1] <= 24'(y_i * signed'({1'b0, w_q[5:0]})) + 24'(y_q * signed'({1'b0, w_i[5:0]}));
    partial_high[1] <= 23'(y_i * signed'(w_q[11:6])) + 23'(y_q * signed'(w_i[11:6]));
    partial_shift <= shift_amount;
    partial_csi <= resp_exponent == 5'd31 ? 16'hffff : csi_wide[15:0];
    partial_active <= sample_active;
    partial_last <= sample_last;
  end

  // multiply, second half: add the parts
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid && !drop;
    end
    for (int c = 0; c < 2; c++) begin
      product[c] <= (28'(partial_high[c]) <<< 6) + 28'(partial_low[c]);
    end
    product_shift <= partial_shift;
    product_csi <= partial_csi;
    product_active <= partial_active;
    product_last <= partial_last;
  end

  // Scale by 2^(1 - sh) with one fraction bit kept for the rounding, as one right shift
  // of P * 2^6 by sh + 5. Values beyond 18 bits saturate to the same result, so clamp.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaled[c] = (34'(product[c]) <<< 6) >>> product_shift;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= product_valid && !drop;
    end
    for (int c = 0; c < 2; c++) begin
      shift_value[c] <= clamp18(scaled[c]);
    end
    shift_round <= product_shift > 5'd5;
    shift_csi <= product_csi;
    shift_active <= product_active;
    shift_last <= product_last;
  end

  // round, saturate and hold for the output
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      rounded[c] = saturate16((19'(shift_value[c]) + signed'(19'(shift_round))) >>> 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      eo_valid <= 1'b0;
      eo_last <= 1'b0;
      decision_valid <= 1'b0;
    end else if (!hold) begin
      eo_valid <= shift_valid && output_pass;
      eo_last <= shift_valid && output_pass && shift_last;
      decision_valid <= shift_valid && !output_pass;
    end
    if (!hold) begin
      equalized <= {rounded[1], rounded[0]};
      equalized_csi <= shift_csi;
      equalized_active <= shift_active;
    end
  end

  assign eo_data = {equalized_csi, equalized};

  // decide
  icic_slicer u_slicer (
    .clk           (gated_clk),
    .constellation (order),
    .value         (equalized),
    .active        (equalized_active),
    .decision      (decision)
  );

  // pack four decisions a word and write each word back to its own address in A
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slice_valid <= 1'b0;
      write_valid <= 1'b0;
      write_bank <= '0;
      write_addr <= '0;
    end else begin
      slice_valid <= decision_valid;
      write_valid <= slice_valid && pack_count == 2'd3;
      write_bank <= '0;
      write_addr <= '0;
      if (slice_valid && pack_count == 2'd3) begin
        write_bank <= 8'(1) << write_word[2:0];
        write_addr <= write_word[10:3];
      end
    end
    if (start) begin
      pack_count <= '0;
      write_word <= '0;
    end else begin
      if (slice_valid) begin
        pack_count <= pack_count + 2'd1;
      end
      if (write_valid) begin
        write_word <= write_word + 11'd1;
      end
    end
    if (slice_valid) begin
      pack <= {decision[29:16], decision[13:0], pack[3:1]};
    end
  end

  assign write_valid_last = write_valid && write_word == 11'd2047;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wa_ce[b] = write_bank[b];
      wa_we[b] = write_bank[b];
      wa_addr[b] = write_bank[b] ? write_addr : '0;
      for (int j = 0; j < 4; j++) begin
        wa_wdata[b][32*j +: 32] = write_bank[b] ? widen(pack[j]) : '0;
      end
    end
  end

  // Every level is below 2^13 in magnitude, so the pack keeps 14 bits an axis.
  function automatic logic [31:0] widen(input logic [27:0] levels);
    return {{2{levels[27]}}, levels[27:14], {2{levels[13]}}, levels[13:0]};
  endfunction

  function automatic logic [12:0] carrier_of(input logic [12:0] p);
    logic [12:0] b;
    b = {p[1:0], p[3:2], p[5:4], p[7:6], p[9:8], p[11:10], p[12]};
    return b ^ 13'h1000;
  endfunction

  function automatic logic [12:0] position_of(input logic [12:0] b);
    return {b[0], b[2:1], b[4:3], b[6:5], b[8:7], b[10:9], b[12:11]};
  endfunction

  function automatic logic signed [17:0] clamp18(input logic signed [33:0] value);
    if (value > 34'sd131071) begin
      return 18'sh1ffff;
    end
    if (value < -34'sd131072) begin
      return 18'sh20000;
    end
    return value[17:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
