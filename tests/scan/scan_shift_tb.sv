// Scan shift test of a placed or routed netlist

`timescale 1ps / 1ps

module scan_shift_tb;

  localparam int PERIOD       = 5000;
  localparam int PORT_COUNT   = 16;
  localparam int MARGIN       = 32;
  localparam int HEADER       = 16;
  localparam int LONGEST_RUN  = 8;
  localparam int REPORT_EVERY = 250;
  localparam int SHOWN_LIMIT  = 5;

  `include "scan_chains.svh"

  localparam int PATTERN_LENGTH = MAX_LENGTH + MARGIN;
  localparam int CYCLES         = MAX_LENGTH + PATTERN_LENGTH;

  // run both clocks in phase at the shift period
  logic ck_core = 1'b0;
  logic ck_fab  = 1'b0;

  always begin
    #(PERIOD / 2);
    ck_core = ~ck_core;
    ck_fab  = ~ck_fab;
  end

  // hold every functional input low and scan enable high
  logic        rst_core_n  = 1'b0;
  logic        rst_fab_n   = 1'b0;
  logic        smp_valid   = 1'b0;
  logic [23:0] smp_data    = '0;
  logic [1:0]  smp_symbol  = '0;
  logic        smp_last    = 1'b0;
  logic        pth_valid   = 1'b0;
  logic [44:0] pth_data    = '0;
  logic [1:0]  pth_symbol  = '0;
  logic        pth_last    = 1'b0;
  logic        car_ready   = 1'b0;
  logic        ahb_hsel    = 1'b0;
  logic [11:0] ahb_haddr   = '0;
  logic [1:0]  ahb_htrans  = '0;
  logic        ahb_hwrite  = 1'b0;
  logic [2:0]  ahb_hsize   = '0;
  logic [31:0] ahb_hwdata  = '0;
  logic        ahb_hready  = 1'b1;
  logic        scan_en     = 1'b1;
  logic [15:0] scan_in     = '0;

  logic        smp_ready;
  logic        pth_ready;
  logic        car_valid;
  logic [47:0] car_data;
  logic        car_last;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        irq;
  logic [15:0] scan_out;

  icic dut (.*);

  // build each chain's pattern: a walking one, runs of one to eight, then pseudo-random bits
  logic pattern [CHAIN_COUNT][PATTERN_LENGTH];

  task automatic build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int position;
      logic [31:0] lfsr;
      position = 0;
      for (int bit_index = 0; bit_index < HEADER; bit_index++) begin
        pattern[chain][position] = (bit_index == chain);
        position++;
      end
      for (int run = 1; run <= LONGEST_RUN; run++) begin
        for (int value = 1; value >= 0; value--) begin
          for (int bit_index = 0; bit_index < run; bit_index++) begin
            pattern[chain][position] = value[0];
            position++;
          end
        end
      end
      lfsr = 32'h5EED_0001 + 32'(chain) * 32'h0101_0101;
      while (position < PATTERN_LENGTH) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[chain][position] = lfsr[0];
        position++;
      end
    end
  endtask

  function automatic logic driven_bit(input int chain, input int cycle);
    if (cycle < PATTERN_LENGTH) begin
      return pattern[chain][cycle];
    end
    return 1'b0;
  endfunction

  // model each chain's contents as the scan inputs that entered it
  logic [MAX_LENGTH-1:0] model [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] filled [CHAIN_COUNT];
  logic [MAX_LENGTH-1:0] length_mask [CHAIN_COUNT];
  int port_errors [CHAIN_COUNT];
  int flop_errors [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int reported_errors [CHAIN_COUNT];
  int failed_chains = 0;

  task automatic check_chain(input int chain, input int cycle);
    int length;
    logic expected;
    logic [MAX_LENGTH-1:0] observed;
    length = CHAIN_LENGTH[chain];

    // check the port: unknown until the first bit has crossed every flop
    if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
      first_known[chain] = cycle;
    end
    if (cycle < length) begin
      if (!$isunknown(scan_out[chain])) begin
        port_errors[chain]++;
        if (port_errors[chain] <= SHOWN_LIMIT) begin
          $display("  chain %0d cycle %0d: scan_out is %b before the chain's length", chain, cycle, scan_out[chain]);
        end
      end
    end else begin
      expected = driven_bit(chain, cycle - length) ^ OUT_INVERTED[chain];
      if (scan_out[chain] !== expected) begin
        port_errors[chain]++;
        if (port_errors[chain] <= SHOWN_LIMIT) begin
          $display("  chain %0d cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain], expected);
        end
      end
    end

    // check every flop that the pattern has reached
    observed = chain_state[chain] ^ FLOP_INVERTED[chain];
    if (((observed ^ model[chain]) & filled[chain]) !== '0) begin
      for (int position = 0; position < length; position++) begin
        if (filled[chain][position] && observed[position] !== model[chain][position]) begin
          flop_errors[chain]++;
          if (flop_errors[chain] <= SHOWN_LIMIT) begin
            $display("  chain %0d cycle %0d: flop %0d shows %b, expected %b", chain, cycle, position,
                     observed[position], model[chain][position]);
          end
        end
      end
    end
  endtask

  function automatic int errors_of(input int chain);
    return port_errors[chain] + flop_errors[chain] + int'(first_known[chain] != CHAIN_LENGTH[chain]);
  endfunction

  task automatic report_chain(input int chain, input int cycle);
    string polarity;
    polarity = OUT_INVERTED[chain] ? "inverted" : "true";
    reported_errors[chain] = errors_of(chain);
    if (reported_errors[chain] == 0) begin
      $display("scan_shift: chain %0d passed: %0d flops, %0d bits out %s after %0d cycles", chain,
               CHAIN_LENGTH[chain], cycle - CHAIN_LENGTH[chain] + 1, polarity, first_known[chain]);
    end else begin
      $display("scan_shift: chain %0d failed: %0d flops, first known bit after %0d cycles, %0d port and %0d flop mismatches",
               chain, CHAIN_LENGTH[chain], first_known[chain], port_errors[chain], flop_errors[chain]);
    end
  endtask

  // shift: drive on the falling edge, then check after the next rising edge
  initial begin
    if (CHAIN_COUNT != PORT_COUNT) begin
      $error("the chain list has %0d chains, the design %0d scan ports", CHAIN_COUNT, PORT_COUNT);
      $display("FAIL scan_shift");
      $finish;
    end
    build_patterns();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      model[chain] = '0;
      filled[chain] = '0;
      length_mask[chain] = (MAX_LENGTH'(1) << CHAIN_LENGTH[chain]) - 1;
      port_errors[chain] = 0;
      flop_errors[chain] = 0;
      first_known[chain] = -1;
      reported_errors[chain] = 0;
    end
    $display("scan_shift: %0d chains of up to %0d flops, %0d pattern bits each, %0d cycles of %0d ps",
             CHAIN_COUNT, MAX_LENGTH, PATTERN_LENGTH, CYCLES, PERIOD);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = driven_bit(chain, 0);
    end

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge ck_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        model[chain] = {model[chain][MAX_LENGTH-2:0], scan_in[chain]};
        filled[chain] = {filled[chain][MAX_LENGTH-2:0], 1'b1} & length_mask[chain];
        check_chain(chain, cycle);
        if (cycle == CHAIN_LENGTH[chain] + PATTERN_LENGTH - 1) begin
          report_chain(chain, cycle);
        end
        scan_in[chain] = driven_bit(chain, cycle);
      end
      if (cycle % REPORT_EVERY == 0) begin
        $display("scan_shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    // count mismatches that came after a chain's report too
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (errors_of(chain) > reported_errors[chain] && reported_errors[chain] == 0) begin
        $display("scan_shift: chain %0d failed after its pattern: %0d mismatches", chain, errors_of(chain));
      end
      if (errors_of(chain) > 0) begin
        failed_chains++;
      end
    end
    if (failed_chains == 0) begin
      $display("PASS scan_shift: %0d chains shifted %0d bits each", CHAIN_COUNT, PATTERN_LENGTH);
    end else begin
      $error("%0d of %0d chains failed", failed_chains, CHAIN_COUNT);
      $display("FAIL scan_shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end
    $finish;
  end

endmodule
