// Regenerator unit testbench

`timescale 1ps / 1ps

module tb_regen #(
  parameter int LANES = 8
);

  localparam int WORDS = 2048;
  localparam int SAMPLES = 8192;
  localparam int GROUPS = (SAMPLES + LANES - 1) / LANES;

  logic              clk = 1'b0;
  logic              rst;
  logic              start;
  logic              done;
  logic [8:0]        path_count;
  logic              cf_sel;
  logic [1:0]        slot;
  logic [1:0]        cf_ce;
  logic [1:0][7:0]   cf_addr;
  logic [1:0][127:0] cf_rdata;
  logic [7:0]        wb_ce;
  logic [7:0][7:0]   wb_addr;
  logic [7:0][127:0] wb_rdata;
  logic              sr_en;
  logic [1:0]        sr_slot;
  logic [10:0]       sr_quad;
  logic [3:0][23:0]  sr_data;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;

  logic [127:0] coef_mem [2][256];
  logic [127:0] buffer_b [8][256];
  logic [23:0]  store [3][SAMPLES];
  logic [127:0] image_a [WORDS];
  logic [127:0] expected [WORDS];
  logic [127:0] words [WORDS];
  logic [23:0]  sample_file [SAMPLES];
  logic [15:0]  params [1];
  int           written [WORDS];
  int           writes;
  int           stray_writes;
  int           repeats;
  int           bus_errors;
  int           cycle;
  int           errors;
  string        verdict = "BENCH FAIL: did not finish";

  always #357 clk = ~clk;

  icic_regen #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .done       (done),
    .path_count (path_count),
    .cf_sel     (cf_sel),
    .slot       (slot),
    .cf_ce      (cf_ce),
    .cf_addr    (cf_addr),
    .cf_rdata   (cf_rdata),
    .wb_ce      (wb_ce),
    .wb_addr    (wb_addr),
    .wb_rdata   (wb_rdata),
    .sr_en      (sr_en),
    .sr_slot    (sr_slot),
    .sr_quad    (sr_quad),
    .sr_data    (sr_data),
    .wa_ce      (wa_ce),
    .wa_we      (wa_we),
    .wa_addr    (wa_addr),
    .wa_wdata   (wa_wdata)
  );

  // Memories answer a cycle after a read and give fresh noise otherwise,
  // so a capture in the wrong cycle shows up as a mismatch.
  always @(posedge clk) begin
    cycle <= cycle + 1;

    for (int macro = 0; macro < 2; macro++) begin
      cf_rdata[macro] <= {$urandom, $urandom, $urandom, $urandom};
      if (cf_ce[macro]) begin
        cf_rdata[macro] <= coef_mem[macro][cf_addr[macro]];
      end else if (cf_addr[macro] != 0) begin
        bus_error("coef", macro);
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      wb_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
      if (wb_ce[bank]) begin
        wb_rdata[bank] <= buffer_b[bank][wb_addr[bank]];
      end else if (wb_addr[bank] != 0) begin
        bus_error("B", bank);
      end
    end

    for (int j = 0; j < 4; j++) begin
      sr_data[j] <= 24'($urandom);
    end
    if (sr_en) begin
      for (int j = 0; j < 4; j++) begin
        sr_data[j] <= store[sr_slot][4 * sr_quad + j];
      end
      if (sr_slot != slot) begin
        bus_error("sample store slot", sr_slot);
      end
    end else if (sr_slot != 0 || sr_quad != 0) begin
      bus_error("sample store", 0);
    end

    for (int bank = 0; bank < 8; bank++) begin
      if (wa_ce[bank]) begin
        if (wa_we[bank]) begin
          record_write(int'(wa_addr[bank]) * 8 + bank, wa_wdata[bank]);
        end else begin
          bus_error("A read", bank);
        end
      end else if (wa_we[bank] || wa_addr[bank] != 0 || wa_wdata[bank] != 0) begin
        bus_error("A", bank);
      end
    end
  end

  // keep the A image and count the writes of every word
  task automatic record_write(input int word, input logic [127:0] data);
    if (word >= WORDS) begin
      if (stray_writes < 5) begin
        $display("  write to word %0d, above the buffer", word);
      end
      stray_writes++;
      return;
    end
    if (written[word] == 1 && repeats < 5) begin
      $display("  word %0d written a second time", word);
    end
    if (written[word] == 1) begin
      repeats++;
    end
    written[word]++;
    image_a[word] = data;
    writes++;
    if (writes % 512 == 0) begin
      $display("  %0d words written", writes);
    end
  endtask

  task automatic bus_error(input string bus, input int index);
    if (bus_errors < 5) begin
      $display("  %s bus %0d not idle without an access", bus, index);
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

  function automatic int count_lines(input string path);
    int fd;
    int lines;
    string text;
    lines = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    while ($fgets(text, fd) != 0) begin
      if (text.len() > 1) begin
        lines++;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  // check the length of a vector file
  function automatic bit usable(input string path, input int lines);
    int found;
    found = count_lines(path);
    if (found != lines) begin
      $display("  %s: %0d lines, expected %0d", path, found, lines);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // fill the named coef macro and slot from the set, the rest with noise
  task automatic load_set(input string dir);
    logic [127:0] coef_file [256];
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/coef.hex"}, coef_file);
    for (int entry = 0; entry < 256; entry++) begin
      coef_mem[cf_sel][entry] = coef_file[entry];
      coef_mem[!cf_sel][entry] = {$urandom, $urandom, $urandom, $urandom};
    end
    $readmemh({dir, "/b_in.hex"}, words);
    for (int word = 0; word < WORDS; word++) begin
      buffer_b[word % 8][word / 8] = words[word];
    end
    $readmemh({dir, "/smp.hex"}, sample_file);
    for (int other = 0; other < 3; other++) begin
      for (int n = 0; n < SAMPLES; n++) begin
        store[other][n] = other == slot ? sample_file[n] : 24'($urandom);
      end
    end
    $readmemh({dir, "/a_out.hex"}, expected);
    for (int word = 0; word < WORDS; word++) begin
      image_a[word] = {$urandom, $urandom, $urandom, $urandom};
      written[word] = 0;
    end
  endtask

  // compare the A image with the expected words
  task automatic compare_image();
    int wrong;
    int unwritten;
    int twice;
    wrong = 0;
    unwritten = 0;
    twice = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (written[word] == 0) begin
        unwritten++;
      end
      if (written[word] > 1) begin
        twice++;
      end
      if (image_a[word] !== expected[word]) begin
        if (wrong < 5) begin
          $display("  word %0d: got      %h", word, image_a[word]);
          $display("  word %0d: expected %h", word, expected[word]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("  %0d of %0d words differ", wrong, WORDS);
      errors++;
    end
    if (unwritten != 0) begin
      $display("  %0d words never written", unwritten);
      errors++;
    end
    if (twice != 0) begin
      $display("  %0d words written more than once", twice);
      errors++;
    end
    if (stray_writes != 0) begin
      $display("  %0d writes above word %0d", stray_writes, WORDS - 1);
      errors++;
    end
    if (bus_errors != 0) begin
      $display("  %0d cycles with a memory bus not idle", bus_errors);
      errors++;
    end
  endtask

  // run one set and set the verdict
  task automatic run_set(input string dir);
    int begin_cycle;
    int cycles;
    int pulses;
    int limit;

    $display("set %s: loading", dir);
    load_set(dir);
    $display("set %s: %0d lanes, %0d paths, coef macro %0d, slot %0d", dir, LANES, params[0], cf_sel, slot);

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    path_count <= params[0][8:0];
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    path_count <= '0;
    begin_cycle = cycle;

    // wait for done, allowing three times the expected run
    limit = 3 * GROUPS * (params[0] > 4 ? int'(params[0]) : 4) + 1000;
    pulses = 0;
    while (pulses == 0 && cycle - begin_cycle < limit) begin
      @(posedge clk);
      if (done) begin
        pulses++;
      end
    end
    cycles = cycle - begin_cycle;
    if (pulses == 0) begin
      $display("  no done after %0d cycles", cycles);
      errors++;
    end else begin
      $display("set %s: done after %0d cycles", dir, cycles);
    end

    // check that done comes once
    repeat (20) begin
      @(posedge clk);
      if (done) begin
        pulses++;
      end
    end
    if (pulses > 1) begin
      $display("  done came %0d times", pulses);
      errors++;
    end

    compare_image();
    $display("set %s: %0d writes, %0d errors", dir, writes, errors);
    verdict = errors == 0 ? $sformatf("BENCH PASS: %0d cycles", cycles) : $sformatf("BENCH FAIL: %0d errors", errors);
  endtask

  initial begin
    string dir;
    int select;
    int slot_number;

    errors = 0;
    bus_errors = 0;
    stray_writes = 0;
    repeats = 0;
    writes = 0;
    cycle = 0;
    rst = 1'b1;
    start = 1'b0;
    path_count = '0;
    cf_sel = 1'b1;
    slot = 2'd2;
    if ($value$plusargs("cf_sel=%d", select)) begin
      cf_sel = select[0];
    end
    if ($value$plusargs("slot=%d", slot_number)) begin
      slot = slot_number[1:0];
    end

    if (!$value$plusargs("set=%s", dir)) begin
      verdict = "BENCH FAIL: no +set=DIR given";
    end else if (!usable({dir, "/params.hex"}, 1) || !usable({dir, "/coef.hex"}, 256)
                 || !usable({dir, "/b_in.hex"}, WORDS) || !usable({dir, "/smp.hex"}, SAMPLES)
                 || !usable({dir, "/a_out.hex"}, WORDS)) begin
      verdict = $sformatf("BENCH FAIL: vector files of %s missing or short", dir);
    end else begin
      run_set(dir);
    end
    $finish;
  end

  // The verdict comes last, after the simulator's own finish message.
  final begin
    $display("%s", verdict);
  end

endmodule
