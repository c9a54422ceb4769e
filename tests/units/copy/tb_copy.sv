// Sample copy unit testbench

`timescale 1ps / 1ps

module tb_copy;

  localparam int WORDS = 2048;
  localparam int SAMPLES = 8192;
  localparam int TIMEOUT = 4000;

  logic              clk = 1'b0;
  logic              rst;
  logic              start;
  logic              done;
  logic [1:0]        slot;
  logic              sr_en;
  logic [1:0]        sr_slot;
  logic [10:0]       sr_quad;
  logic [3:0][23:0]  sr_data;
  logic [7:0]        wa_ce;
  logic [7:0]        wa_we;
  logic [7:0][7:0]   wa_addr;
  logic [7:0][127:0] wa_wdata;

  logic [127:0] buffer_a [8][256];
  logic [23:0]  store [3][SAMPLES];
  logic [127:0] image [WORDS];
  int           errors;
  int           bus_errors;
  int           cycle;
  string        verdict = "BENCH FAIL: did not finish";

  always #357 clk = ~clk;

  icic_copy dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (1'b0),
    .start    (start),
    .done     (done),
    .slot     (slot),
    .sr_en    (sr_en),
    .sr_slot  (sr_slot),
    .sr_quad  (sr_quad),
    .sr_data  (sr_data),
    .wa_ce    (wa_ce),
    .wa_we    (wa_we),
    .wa_addr  (wa_addr),
    .wa_wdata (wa_wdata)
  );

  // The store gives fresh noise whenever it was not read, so a late or stray capture shows.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      sr_data[lane] <= 24'($urandom);
      if (sr_en && sr_slot < 3) begin
        sr_data[lane] <= store[sr_slot][4 * sr_quad + lane];
      end
    end
    if (!sr_en && (sr_slot != 0 || sr_quad != 0)) begin
      bus_error("sample store");
    end
    for (int bank = 0; bank < 8; bank++) begin
      if (wa_ce[bank]) begin
        if (!wa_we[bank]) begin
          bus_error($sformatf("A bank %0d read", bank));
        end
        buffer_a[bank][wa_addr[bank]] <= wa_wdata[bank];
      end else if (wa_we[bank] || wa_addr[bank] != 0 || wa_wdata[bank] != 0) begin
        bus_error($sformatf("A bank %0d", bank));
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

  // run one vector set, the samples in the given slot and noise in the others
  task automatic run_set(input string dir, input logic [1:0] which);
    int begin_cycle;
    int cycles;
    int pulses;
    int wrong;
    if (!exists({dir, "/smp.hex"}) || !exists({dir, "/a_out.hex"})) begin
      $display("set %s: vector files missing", dir);
      errors++;
      return;
    end
    for (int index = 0; index < 3; index++) begin
      if (index == which) begin
        $readmemh({dir, "/smp.hex"}, store[index]);
      end else begin
        foreach (store[index][sample]) begin
          store[index][sample] = 24'($urandom);
        end
      end
    end
    for (int word = 0; word < WORDS; word++) begin
      buffer_a[word % 8][word / 8] = {$urandom, $urandom, $urandom, $urandom};
    end

    // start, then wait for done
    @(posedge clk);
    slot <= which;
    start <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    slot <= which + 2'd1;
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

    $display("set %s: slot %0d, %0d cycles", dir, which, cycles);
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
    slot = '0;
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
          for (int which = 0; which < 3; which++) begin
            run_set(dir, 2'(which));
          end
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
