// Mean impulse response builder

module icic_impulse (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic [8:0]        path_count,
  input  logic              cf_sel,
  output logic [1:0]        cf_ce,
  output logic [1:0]        cf_we,
  output logic [1:0][7:0]   cf_addr,
  output logic [1:0][127:0] cf_wdata,
  input  logic [1:0][127:0] cf_rdata,
  output logic [7:0]        wa_ce,
  output logic [7:0]        wa_we,
  output logic [7:0][7:0]   wa_addr,
  output logic [7:0][127:0] wa_wdata,
  input  logic [7:0][127:0] wa_rdata
);

  logic              gated_clk;
  logic              busy;
  logic              clearing;
  logic [7:0]        clear_address;
  logic              adding;
  logic [8:0]        count;
  logic              select;
  logic [8:0]        entry;
  logic              phase;
  logic              coef_read;
  logic [7:0]        coef_address;
  logic              coef_valid;
  logic [44:0]       coef;
  logic [7:0]        read_enable;
  logic [7:0]        read_address;
  logic [10:0]       read_word;
  logic [1:0]        read_lane;
  logic [31:0]       read_gain;
  logic              fetch_valid;
  logic [7:0]        fetch_select;
  logic [10:0]       fetch_word;
  logic [1:0]        fetch_lane;
  logic [31:0]       fetch_gain;
  logic [127:0]      fetch_data;
  logic              add_valid;
  logic [127:0]      base;
  logic [10:0]       add_word;
  logic [1:0]        add_lane;
  logic [31:0]       add_gain;
  logic              have_result;
  logic [10:0]       result_word;
  logic [127:0]      result;
  logic [127:0]      sum;
  logic [7:0]        write_enable;
  logic [7:0]        write_address;
  logic              last_write;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // clear all of A, eight words a cycle, then read one entry every other cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      busy <= 1'b0;
      clearing <= 1'b0;
      clear_address <= '0;
      adding <= 1'b0;
      count <= '0;
      select <= 1'b0;
      entry <= '0;
      phase <= 1'b0;
      coef_read <= 1'b0;
      coef_address <= '0;
    end else begin
      coef_read <= 1'b0;
      coef_address <= '0;
      if (start && !busy) begin
        busy <= 1'b1;
        clearing <= 1'b1;
        clear_address <= '0;
        count <= path_count;
        select <= cf_sel;
        entry <= '0;
        phase <= 1'b0;
      end else if (clearing) begin
        clear_address <= clear_address + 8'd1;
        if (clear_address == 8'd255) begin
          clearing <= 1'b0;
          adding <= (count != 9'd0);
        end
      end else if (adding) begin
        phase <= ~phase;
        if (!phase) begin
          coef_read <= 1'b1;
          coef_address <= entry[7:0];
          entry <= entry + 9'd1;
          if (entry + 9'd1 == count) begin
            adding <= 1'b0;
          end
        end
      end else if (done) begin
        busy <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      cf_ce[index] = coef_read && (select == index[0]);
      cf_we[index] = 1'b0;
      cf_addr[index] = cf_ce[index] ? coef_address : '0;
      cf_wdata[index] = '0;
    end
  end

  // request the entry's word of A: delay 12:0, mean gain I 28:13 and Q 44:29
  assign coef = cf_rdata[select][44:0];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      coef_valid <= 1'b0;
      read_enable <= '0;
      fetch_valid <= 1'b0;
      fetch_select <= '0;
      add_valid <= 1'b0;
    end else begin
      coef_valid <= coef_read;
      read_enable <= '0;
      if (coef_valid) begin
        read_enable[coef[4:2]] <= 1'b1;
      end
      fetch_valid <= |read_enable;
      fetch_select <= read_enable;
      add_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    read_address <= coef[12:5];
    read_word <= coef[12:2];
    read_lane <= coef[1:0];
    read_gain <= coef[44:13];
    fetch_word <= read_word;
    fetch_lane <= read_lane;
    fetch_gain <= read_gain;
    add_word <= fetch_word;
    add_lane <= fetch_lane;
    add_gain <= fetch_gain;
  end

  // capture the word the cycle after its read
  always_comb begin
    fetch_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      fetch_data = fetch_data | ({128{fetch_select[bank]}} & wa_rdata[bank]);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      base <= fetch_data;
    end
  end

  // The next entry reads its word before this one is written back, so a shared word is taken
  // from the result register instead.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      have_result <= 1'b0;
    end else if (start && !busy) begin
      have_result <= 1'b0;
    end else if (add_valid) begin
      have_result <= 1'b1;
    end
  end

  always_comb begin
    logic [127:0] current;
    current = (have_result && result_word == add_word) ? result : base;
    sum = current;
    for (int lane = 0; lane < 4; lane++) begin
      if (add_lane == lane[1:0]) begin
        sum[32 * lane +: 16] = saturate(current[32 * lane +: 16], add_gain[15:0]);
        sum[32 * lane + 16 +: 16] = saturate(current[32 * lane + 16 +: 16], add_gain[31:16]);
      end
    end
  end

  function automatic logic [15:0] saturate(input logic signed [15:0] value, input logic signed [15:0] gain);
    logic signed [16:0] total;
    total = 17'(value) + 17'(gain);
    if (total > 17'sd32767) begin
      return 16'h7fff;
    end else if (total < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return total[15:0];
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      result <= sum;
      result_word <= add_word;
    end
    write_address <= add_word[10:3];
  end

  // write back the cycle after the add
  assign last_write = (clearing && clear_address == 8'd255 && count == 9'd0) ||
                      (write_enable != '0 && !adding && !coef_read && !coef_valid && read_enable == '0 &&
                       !fetch_valid && !add_valid);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_enable <= '0;
      done <= 1'b0;
    end else begin
      write_enable <= '0;
      if (add_valid) begin
        write_enable[add_word[2:0]] <= 1'b1;
      end
      done <= last_write;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      wa_ce[bank] = clearing | read_enable[bank] | write_enable[bank];
      wa_we[bank] = clearing | write_enable[bank];
      wa_addr[bank] = ({8{clearing}} & clear_address) | ({8{read_enable[bank]}} & read_address) |
                      ({8{write_enable[bank]}} & write_address);
      wa_wdata[bank] = {128{write_enable[bank]}} & result;
    end
  end

endmodule
