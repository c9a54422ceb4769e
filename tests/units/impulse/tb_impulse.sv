// Impulse builder unit testbench

`timescale 1ps / 1ps

module tb_impulse;

  localparam int WORDS = 2048;
  localparam int TIMEOUT = 2000;

  logic              clk = 1'b0;
  logic              rst;
  logic              start;
  logic              done;
  logic [8:0]        path_count;
  logic              cf_sel;
  logic [1:0]        cf_ce;
  logic [1:0]        cf_we;
  logic [1:0][7:0]   cf_addr;
  logic [1:0][127:0] cf_wdata;
  logic [1:0][127:0] cf_rdata;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;
  logic [7:0][127:0] wa_rdata;

  logic [127:0] buffer_a [8][256];
  logic [127:0] coef_mem [2][256];
  logic [127:0] image [WORDS];
  logic [127:0] coef_image [256];
  logic [11:0]  params [1];
  int           errors;
  int           bus_errors;
  int           cycle;
  string        verdict = "BENCH FAIL: did not finish";

  always #357 clk = ~clk;

  icic_impulse dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .start      (start),
    .done       (done),
    .path_count (path_count),
    .cf_sel     (cf_sel),
    .cf_ce      (cf_ce),
    .cf_we      (cf_we),
    .cf_addr    (cf_addr),
    .cf_wdata   (cf_wdata),
    .cf_rdata   (cf_rdata),
    .wa_ce      (wa_ce),
    .wa_we      (wa_we),
    .wa_addr    (wa_addr),
    .wa_wdata   (wa_wdata),
    .wa_rdata   (wa_rdata)
  );

  // Memories give fresh noise whenever they were not read, so a late or stray capture shows.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int bank = 0; bank < 8; bank++) begin
      wa_rdata[bank] <= {$urandom, $urandom, $urandom, $urandom};
      if (wa_ce[bank]) begin
        if (wa_we[bank]) begin
          buffer_a[bank][wa_addr[bank]] <= wa_wdata[bank];
        end else begin
          wa_rdata[bank] <= buffer_a[bank][wa_addr[bank]];
        end
      end else if (wa_we[bank] || wa_addr[bank] != 0 || wa_wdata[bank] != 0) begin
        bus_error($sformatf("A bank %0d", bank));
      end
    end
    for (int index = 0; index < 2; index++) begin
      cf_rdata[index] <= {$urandom, $urandom, $urandom, $urandom};
      if (cf_we[index] || cf_wdata[index] != 0) begin
        bus_error($sformatf("coefficient memory %0d written", index));
      end
      if (cf_ce[index]) begin
        cf_rdata[index] <= coef_mem[index][cf_addr[index]];
      end else if (cf_addr[index] != 0) begin
        bus_error($sformatf("coefficient memory %0d", index));
      end
    end
  end

  task automatic bus_error(input string what);
    if (bus_errors < 5) begin
      $display("  bus of %s not idle without an access", what);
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

  // run one vector set with the list in the given coefficient memory
  task automatic run_set(input string dir, input bit which);
    int begin_cycle;
    int cycles;
    int pulses;
    int wrong;
    if (!exists({dir, "/params.hex"}) || !exists({dir, "/coef.hex"}) || !exists({dir, "/a_out.hex"})) begin
      $display("set %s: vector files missing", dir);
      errors++;
      return;
    end
    $readmemh({dir, "/params.hex"}, params);
    $readmemh({dir, "/coef.hex"}, coef_image);
    for (int entry = 0; entry < 256; entry++) begin
      coef_mem[which][entry] = coef_image[entry];
      coef_mem[!which][entry] = {$urandom, $urandom, $urandom, $urandom};
    end
    if (exists({dir, "/a_in.hex"})) begin
      $readmemh({dir, "/a_in.hex"}, image);
    end else begin
      foreach (image[word]) begin
        image[word] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      buffer_a[word % 8][word / 8] = image[word];
    end

    // start, then wait for done
    @(posedge clk);
    path_count <= params[0][8:0];
    cf_sel <= which;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    path_count <= '1;
    cf_sel <= !which;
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

    $display("set %s: %0d paths from memory %0d, %0d cycles", dir, params[0], which, cycles);
    if (pulses != 1) begin
      $display("  done came %0d times", pulses);
      errors++;
    end
    $readmemh({dir, "/a_out.hex"}, image);
    wrong = 0;
    for (int word = 0; word < WORDS; word++) begin
      if (buffer_a[word % 8][word / 8] !== image[word]) begin
        if (wrong < 3) begin
          $display("  A word %0d: got %h, expected %h", word, buffer_a[word % 8][word / 8], image[word]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      $display("  A: %0d words differ", wrong);
      errors++;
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
    path_count = '0;
    cf_sel = 1'b0;
    if (!$value$plusargs("sets=%s", list)) begin
      $display("no +sets=FILE given");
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
          run_set(dir, 1'b0);
          run_set(dir, 1'b1);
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
