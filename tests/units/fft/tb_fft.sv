// Transform engine unit testbench

`timescale 1ps / 1ps

module tb_fft;

  localparam int WORDS = 2048;
  localparam int TIMEOUT = 20000;

  logic              clk = 1'b0;
  logic              rst;
  logic              start;
  logic              done;
  logic [1:0]        mode;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;
  logic [7:0][127:0] wa_rdata;
  logic [7:0]        wb_ce;
  logic [7:0]        wb_we;
  logic [7:0][7:0]   wb_addr;
  logic [7:0][127:0] wb_wdata;
  logic [7:0][127:0] wb_rdata;

  logic [127:0] buffer_a [8][256];
  logic [127:0] buffer_b [8][256];
  logic [127:0] image [WORDS];
  logic [127:0] expected [7][WORDS];
  logic [3:0]   params [1];
  logic         have_passes;
  int           errors;
  int           bus_errors;
  int           writes;
  int           pass_errors [7];
  int           cycle;
  string        verdict = "BENCH FAIL: did not finish";

  always #357 clk = ~clk;

  icic_fft dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (start),
    .done     (done),
    .mode     (mode),
    .wa_ce    (wa_ce),
    .wa_we    (wa_we),
    .wa_addr  (wa_addr),
    .wa_wdata (wa_wdata),
    .wa_rdata (wa_rdata),
    .wb_ce    (wb_ce),
    .wb_we    (wb_we),
    .wb_addr  (wb_addr),
    .wb_wdata (wb_wdata),
    .wb_rdata (wb_rdata)
  );

  // Banks give fresh noise whenever they were not read, so a late or stray capture shows.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int bank = 0; bank < 8; bank++) begin
      wa_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
      wb_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
      if (wa_ce[bank]) begin
        if (wa_we[bank]) begin
          buffer_a[bank][wa_addr[bank]] <= wa_wdata[bank];
          check_write(wa_addr[bank] * 8 + bank, wa_wdata[bank]);
        end else begin
          wa_rdata[bank] <= buffer_a[bank][wa_addr[bank]];
        end
      end else if (wa_we[bank] || wa_addr[bank] != 0 || wa_wdata[bank] != 0) begin
        bus_error("A", bank);
      end
      if (wb_ce[bank]) begin
        if (wb_we[bank]) begin
          buffer_b[bank][wb_addr[bank]] <= wb_wdata[bank];
          check_write(wb_addr[bank] * 8 + bank, wb_wdata[bank]);
        end else begin
          wb_rdata[bank] <= buffer_b[bank][wb_addr[bank]];
        end
      end else if (wb_we[bank] || wb_addr[bank] != 0 || wb_wdata[bank] != 0) begin
        bus_error("B", bank);
      end
    end
  end

  // compare every write with the image of its pass
  task automatic check_write(input int word, input logic [127:0] data);
    int pass_index;
    pass_index = writes / WORDS;
    writes++;
    if (have_passes && pass_index < 7 && data !== expected[pass_index][word]) begin
      if (pass_errors[pass_index] < 3) begin
        $display("  pass %0d word %0d: got %h, expected %h", pass_index, word, data, expected[pass_index][word]);
      end
      pass_errors[pass_index]++;
    end
  endtask

  task automatic bus_error(input string buffer, input int bank);
    if (bus_errors < 5) begin
      $display("  bus of %s bank %0d not idle without an access", buffer, bank);
    end
    bus_errors++;
  endtask

  function automatic bit exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_buffer(input string path, input bit into_b);
    $readmemh(path, image);
    for (int word = 0; word < WORDS; word++) begin
      if (into_b) begin
        buffer_b[word % 8][word / 8] = image[word];
      end else begin
        buffer_a[word % 8][word / 8] = image[word];
      end
    end
  endtask

  task automatic compare_buffer(input string path, input bit from_b, input string name);
    int wrong;
    $readmemh(path, image);
    wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic [127:0] value;
      value = from_b ? buffer_b[word % 8][word / 8] : buffer_a[word % 8][word / 8];
      if (value !== image[word]) begin
        if (wrong < 3) begin
          $display("  %s word %0d: got %h, expected %h", name, word, value, image[word]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("  %s: %0d words differ", name, wrong);
      errors++;
    end
  endtask

  // run one vector set
  task automatic run_set(input string dir);
    int begin_cycle;
    int cycles;
    int pulses;
    foreach (pass_errors[index]) begin
      pass_errors[index] = 0;
    end
    if (!exists({dir, "/params.hex"}) || !exists({dir, "/a_in.hex"}) || !exists({dir, "/b_out.hex"})) begin
      $display("set %s: vector files missing", dir);
      errors++;
      return;
    end
    $readmemh({dir, "/params.hex"}, params);
    load_buffer({dir, "/a_in.hex"}, 1'b0);
    if (exists({dir, "/b_in.hex"})) begin
      load_buffer({dir, "/b_in.hex"}, 1'b1);
    end
    have_passes = 1'b1;
    for (int pass_index = 0; pass_index < 7; pass_index++) begin
      string path;
      path = $sformatf("%s/pass%0d.hex", dir, pass_index);
      if (exists(path)) begin
        $readmemh(path, expected[pass_index]);
      end else begin
        have_passes = 1'b0;
      end
    end
    writes = 0;

    // start, then wait for done
    @(posedge clk);
    mode <= params[0][1:0];
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    mode <= 2'd3;
    begin_cycle = cycle;
    pulses = 0;
    while (pulses == 0 && cycle - begin_cycle < TIMEOUT) begin
      @(posedge clk);
      if (done) begin
        pulses++;
      end
    end
    cycles = cycle - begin_cycle;
    repeat (3) begin
      @(posedge clk);
      if (done) begin
        pulses++;
      end
    end

    $display("set %s: mode %0d, %0d cycles, %0d writes", dir, params[0], cycles, writes);
    if (pulses != 1) begin
      $display("  done came %0d times", pulses);
      errors++;
    end
    if (writes != 7 * WORDS) begin
      $display("  expected %0d writes", 7 * WORDS);
      errors++;
    end
    for (int pass_index = 0; pass_index < 7; pass_index++) begin
      if (pass_errors[pass_index] != 0) begin
        $display("  pass %0d: %0d words differ", pass_index, pass_errors[pass_index]);
        errors++;
      end
    end
    compare_buffer({dir, "/b_out.hex"}, 1'b1, "B");
    if (exists({dir, "/a_out.hex"})) begin
      compare_buffer({dir, "/a_out.hex"}, 1'b0, "A");
    end
  endtask

  initial begin
    string list;
    string dir;
    int fd;
    int sets;
    errors = 0;
    bus_errors = 0;
    cycle = 0;
    rst = 1'b1;
    start = 1'b0;
    mode = 2'd0;
    if (!$value$plusargs("sets=%s", list)) begin
      $display("no +sets=FILE given");
      $display("BENCH FAIL");
      $finish;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    // run every set in the list
    sets = 0;
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $display("cannot open %s", list);
      errors++;
    end else begin
      while ($fgets(dir, fd) != 0) begin
        while (dir.len() != 0 && (dir[dir.len() - 1] == "\n" || dir[dir.len() - 1] == " ")) begin
          dir = dir.substr(0, dir.len() - 2);
        end
        if (dir.len() != 0) begin
          run_set(dir);
          sets++;
        end
      end
      $fclose(fd);
    end

    // judge the run
    if (sets == 0) begin
      $display("no vector sets run");
      errors++;
    end
    if (bus_errors != 0) begin
      $display("%0d idle bus violations", bus_errors);
      errors++;
    end
    verdict = (errors == 0) ? $sformatf("BENCH PASS: %0d sets", sets) : $sformatf("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // The verdict comes last, after the simulator's own finish message.
  final begin
    $display("%s", verdict);
  end

endmodule
