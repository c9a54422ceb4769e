// Transform engine

module icic_fft (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic [1:0]        mode,
  output logic [7:0]        wa_ce,
  output logic [7:0]        wa_we,
  output logic [7:0][7:0]   wa_addr,
  output logic [7:0][127:0] wa_wdata,
  input  logic [7:0][127:0] wa_rdata,
  output logic [7:0]        wb_ce,
  output logic [7:0]        wb_we,
  output logic [7:0][7:0]   wb_addr,
  output logic [7:0][127:0] wb_wdata,
  input  logic [7:0][127:0] wb_rdata
);

  import icic_pkg::*;

  localparam int READ_STEPS = 2048;

  logic              gated_clk;
  logic              busy;
  logic              running;
  logic [1:0]        mode_q;
  logic [2:0]        pass;
  logic [11:0]       step;
  logic              inverse;
  logic [2:0]        kind;
  logic              inverse_q;
  logic [2:0]        kind_q;
  logic              radix2_q;
  logic              transpose_q;
  logic [1:0]        shift_q;
  logic [11:0]       write_lag;
  logic [11:0]       last_step;
  logic              read_valid;
  logic [10:0]       read_index;
  logic [10:0]       read_target;
  logic              write_valid;
  logic [10:0]       write_index;
  logic [10:0]       write_target;
  logic [15:0]       read_enable;
  logic [15:0]       read_select;
  logic [7:0]        read_address;
  logic [15:0]       write_enable;
  logic [7:0]        write_address;
  logic [127:0]      read_data;
  logic [3:0][31:0]  read_word;
  logic [3:0][31:0]  column;
  logic [3:0][31:0]  result;
  logic [3:0][31:0]  row;
  logic [127:0]      write_word;
  logic [10:0]       butterfly;
  logic [7:0][2:0]   cosine [1:3];
  logic [7:0][2:0]   sine [1:3];

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // step through the passes
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      mode_q <= FFT_SIGNAL;
      pass <= '0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        running <= 1'b1;
        mode_q <= mode;
        pass <= '0;
        step <= '0;
      end else if (running) begin
        if (step == last_step) begin
          step <= '0;
          pass <= pass + 3'd1;
          if (pass == 3'd6) begin
            running <= 1'b0;
            done <= 1'b1;
          end
        end else begin
          step <= step + 12'd1;
        end
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  // Pass kind 0 is radix 2, kinds 1 to 5 are radix 4 with a stride of 4^(5 - kind) words and
  // kind 6 is radix 4 within a word. Inverse passes run the kinds backwards.
  assign inverse = (mode_q == FFT_INVERSE);
  assign kind = inverse ? 3'd6 - pass : pass;

  // The datapath takes its settings a cycle late, long before the first word of a pass reaches it.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      inverse_q <= 1'b0;
      kind_q <= '0;
      radix2_q <= 1'b0;
      transpose_q <= 1'b0;
      shift_q <= '0;
    end else begin
      inverse_q <= inverse;
      kind_q <= kind;
      radix2_q <= (kind == 3'd0);
      transpose_q <= (kind != 3'd6);
      case (mode_q)
        FFT_IMPULSE: shift_q <= (pass == 3'd0) ? 2'd1 : 2'd0;
        FFT_INVERSE: shift_q <= (pass == 3'd0) ? 2'd2 : 2'd1;
        default:     shift_q <= 2'd1;
      endcase
    end
  end

  // Index bits 1:0 pick the word of a group of four. Radix-2 passes take the middle two words in
  // swapped order into the inverse butterfly and out of the forward one.
  function automatic logic [10:0] word_of(input logic [10:0] index, input logic [2:0] pass_kind,
                                          input logic swapped);
    case (pass_kind)
      3'd0:    return swapped ? {index[0], index[1], index[10:2]} : {index[1:0], index[10:2]};
      3'd1:    return {index[10], index[1:0], index[9:2]};
      3'd2:    return {index[10:8], index[1:0], index[7:2]};
      3'd3:    return {index[10:6], index[1:0], index[5:2]};
      3'd4:    return {index[10:4], index[1:0], index[3:2]};
      default: return index;
    endcase
  endfunction

  assign read_valid = running && (step < 12'(READ_STEPS));
  assign read_index = step[10:0];
  assign read_target = word_of(read_index, kind, inverse);

  // Each word is written 13 cycles after its read, 14 in the inverse, which has its twiddles
  // ahead of the butterfly adders.
  assign write_lag = inverse ? 12'd14 : 12'd13;
  assign last_step = 12'(READ_STEPS) + write_lag;
  assign write_valid = running && (step >= write_lag) && (step < last_step);
  assign write_index = 11'(step - write_lag);
  assign write_target = word_of(write_index, kind, !inverse);

  // request banks, A in bits 7:0 and B in bits 15:8
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_enable <= '0;
      read_select <= '0;
      write_enable <= '0;
    end else begin
      read_enable <= '0;
      write_enable <= '0;
      if (read_valid) begin
        read_enable[{pass[0], read_target[2:0]}] <= 1'b1;
      end
      if (write_valid) begin
        write_enable[{~pass[0], write_target[2:0]}] <= 1'b1;
      end
      read_select <= read_enable;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= read_target[10:3];
    write_address <= write_target[10:3];
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      wa_ce[bank] = read_enable[bank] | write_enable[bank];
      wa_we[bank] = write_enable[bank];
      wa_addr[bank] = ({8{read_enable[bank]}} & read_address) | ({8{write_enable[bank]}} & write_address);
      wa_wdata[bank] = {128{write_enable[bank]}} & write_word;
      wb_ce[bank] = read_enable[8 + bank] | write_enable[8 + bank];
      wb_we[bank] = write_enable[8 + bank];
      wb_addr[bank] = ({8{read_enable[8 + bank]}} & read_address) | ({8{write_enable[8 + bank]}} & write_address);
      wb_wdata[bank] = {128{write_enable[8 + bank]}} & write_word;
    end
  end

  // capture the word read in the cycle before
  always_comb begin
    read_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      read_data = read_data | ({128{read_select[bank]}} & wa_rdata[bank]);
      read_data = read_data | ({128{read_select[8 + bank]}} & wb_rdata[bank]);
    end
  end

  always_ff @(posedge gated_clk) begin
    read_word <= read_data;
  end

  // gather four words into four butterfly columns, phase being the word's place in its group
  icic_fft_transpose u_gather (
    .clk       (gated_clk),
    .transpose (transpose_q),
    .phase     (step[1:0] + 2'd1),
    .in_word   (read_word),
    .out_word  (column)
  );

  // The lookup takes five cycles. Butterfly t reaches the forward multipliers at step t + 8 and
  // the inverse ones, which take the column a stage earlier, at step t + 7.
  assign butterfly = inverse_q ? 11'(step - 12'd2) : 11'(step - 12'd3);

  icic_fft_twiddles u_twiddles (
    .clk             (gated_clk),
    .kind            (kind_q),
    .conjugate       (inverse_q),
    .butterfly       (butterfly),
    .cosine          (cosine),
    .sine            (sine)
  );

  icic_fft_butterfly u_butterfly (
    .clk             (gated_clk),
    .inverse         (inverse_q),
    .radix2          (radix2_q),
    .shift           (shift_q),
    .column          (column),
    .cosine          (cosine),
    .sine            (sine),
    .result          (result)
  );

  // scatter butterfly outputs back into words
  icic_fft_transpose u_scatter (
    .clk       (gated_clk),
    .transpose (transpose_q),
    .phase     (step[1:0] + (inverse_q ? 2'd1 : 2'd2)),
    .in_word   (result),
    .out_word  (row)
  );

  always_ff @(posedge gated_clk) begin
    write_word <= row;
  end

endmodule
