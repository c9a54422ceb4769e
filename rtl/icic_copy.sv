// Sample copy into buffer A

module icic_copy (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic [1:0]        slot,
  output logic              sr_en,
  output logic [1:0]        sr_slot,
  output logic [10:0]       sr_quad,
  input  logic [3:0][23:0]  sr_data,
  output logic [7:0]        wa_ce,
  output logic [7:0]        wa_we,
  output logic [7:0][7:0]   wa_addr,
  output logic [7:0][127:0] wa_wdata
);

  logic              gated_clk;
  logic              busy;
  logic              reading;
  logic [1:0]        slot_q;
  logic [10:0]       quad;
  logic              captured;
  logic              last_write;
  logic [10:0]       captured_quad;
  logic [3:0][23:0]  sample;
  logic [7:0]        write_enable;
  logic [7:0]        write_address;
  logic [127:0]      write_word;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // read quads 0..2047 of the slot, one a cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      reading <= 1'b0;
      slot_q <= '0;
      quad <= '0;
      sr_en <= 1'b0;
      sr_slot <= '0;
      sr_quad <= '0;
    end else begin
      if (start && !busy) begin
        busy <= 1'b1;
        reading <= 1'b1;
        slot_q <= slot;
        quad <= '0;
      end else if (reading) begin
        quad <= quad + 11'd1;
        if (quad == 11'd2047) begin
          reading <= 1'b0;
        end
      end else if (done) begin
        busy <= 1'b0;
      end
      sr_en <= reading;
      sr_slot <= reading ? slot_q : '0;
      sr_quad <= reading ? quad : '0;
    end
  end

  // capture the samples the cycle after the read and write them a cycle later
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      captured <= 1'b0;
      write_enable <= '0;
      last_write <= 1'b0;
      done <= 1'b0;
    end else begin
      captured <= sr_en;
      write_enable <= '0;
      if (captured) begin
        write_enable[captured_quad[2:0]] <= 1'b1;
      end
      last_write <= captured && (captured_quad == 11'd2047);
      done <= last_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    captured_quad <= sr_quad;
    sample <= sr_data;
    write_address <= captured_quad[10:3];
  end

  // scale each sample by 8, I in the low half of each lane
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_word[32 * lane +: 16] = {sample[lane][11], sample[lane][11:0], 3'b000};
      write_word[32 * lane + 16 +: 16] = {sample[lane][23], sample[lane][23:12], 3'b000};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      wa_ce[bank] = write_enable[bank];
      wa_we[bank] = write_enable[bank];
      wa_addr[bank] = {8{write_enable[bank]}} & write_address;
      wa_wdata[bank] = {128{write_enable[bank]}} & write_word;
    end
  end

endmodule
