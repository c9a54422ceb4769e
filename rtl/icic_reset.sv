// Core reset synchronizer

module icic_reset (
  input  logic clk,
  input  logic rst_core_n,
  output logic port_clear,
  output logic core_rst
);

  logic released;
  logic core_rst_q;

  // both edges of rst_core_n pass the synchronizer, so the outputs only move on clk
  icic_sync #(.WIDTH(1)) u_reset_sync (
    .clk (clk),
    .d   (rst_core_n),
    .q   (released)
  );

  // hold the logic in reset one cycle longer than the port registers
  always_ff @(posedge clk) begin
    core_rst_q <= ~released;
  end

  assign port_clear = ~released;
  assign core_rst   = core_rst_q;

endmodule
