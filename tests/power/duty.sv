// SRAM clock duty monitor

`timescale 1ps / 1ps

module icic_duty_counter (
  input logic clk,
  input logic ce
);

  longint unsigned cycles;
  longint unsigned enabled;
  real             from_ns;
  real             to_ns;

  initial begin
    cycles = 0;
    enabled = 0;
    if (!$value$plusargs("duty_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("duty_to_ns=%f", to_ns)) begin
      to_ns = 1.0e12;
    end
  end

  // count the edges of the free clock and those with an access, inside the window
  always @(posedge clk) begin
    if ($realtime >= from_ns * 1000.0 && $realtime < to_ns * 1000.0) begin
      cycles <= cycles + 1;
      if (ce === 1'b1) begin
        enabled <= enabled + 1;
      end
    end
  end

  final begin
    $display("DUTY %m %0d %0d", enabled, cycles);
  end

endmodule

bind icic_mem_2048x39 icic_duty_counter u_duty (.clk(clk), .ce(ce));
bind icic_mem_256x128 icic_duty_counter u_duty (.clk(clk), .ce(ce));
bind icic_mem_256x64 icic_duty_counter u_duty (.clk(clk), .ce(ce));
