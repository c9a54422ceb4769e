// Carrier output port

module icic_car_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_clear,
  input  logic        scan_en,

  input  logic        eo_valid,
  input  logic [47:0] eo_data,
  input  logic        eo_last,
  output logic        eo_ready,

  output logic        car_valid,
  output logic [47:0] car_data,
  output logic        car_last,
  input  logic        car_ready,

  output logic        sym_done
);

  logic        gated_clk;
  logic        busy;
  logic        take;
  logic        out_free;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;

  // The gate opens on an incoming carrier and stays open while either register
  // holds one or the symbol pulse is up, so car_ready is seen in every cycle
  // in which car_valid can be high.
  assign busy = car_valid | skid_valid | sym_done;

  icic_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (eo_valid | busy | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  assign eo_ready = !skid_valid;
  assign take = eo_valid && eo_ready;

  // car_ready goes straight to the enables of the output registers, so the
  // transfer that the logic counts is the one seen at the port.
  assign out_free = !car_valid || car_ready;

  // move carriers through the output register and the skid entry
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      car_valid <= 1'b0;
      car_last <= 1'b0;
      skid_valid <= 1'b0;
      sym_done <= 1'b0;
    end else begin
      sym_done <= car_valid && car_ready && car_last;
      if (port_clear) begin
        car_valid <= 1'b0;
        car_last <= 1'b0;
      end else if (out_free) begin
        car_valid <= skid_valid || take;
        car_last <= skid_valid ? skid_last : take && eo_last;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (take) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free) begin
      car_data <= skid_valid ? skid_data : eo_data;
    end
    if (!skid_valid) begin
      skid_data <= eo_data;
      skid_last <= eo_last;
    end
  end

endmodule
