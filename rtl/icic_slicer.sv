// Hard-decision slicer

module icic_slicer (
  input  logic        clk,
  input  logic [1:0]  constellation,
  input  logic [31:0] value,
  input  logic        active,
  output logic [31:0] decision
);

  logic [14:0][15:0] midpoint;
  logic [1:0][14:0]  above;
  logic [1:0][14:0]  above_q;
  logic              active_q;
  logic [1:0][3:0]   index;
  logic [1:0][15:0]  level;

  icic_slicer_midpoints u_midpoints (
    .constellation (constellation),
    .midpoint      (midpoint)
  );

  // compare each axis with every midpoint
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 15; i++) begin
        above[c][i] = signed'(value[16*c +: 16]) > signed'(midpoint[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    above_q <= above;
    active_q <= active;
  end

  // The midpoints rise, so the flags form a thermometer code and the
  // level index is the position of its top set flag plus one.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      index[c] = '0;
      for (int i = 0; i < 15; i++) begin
        if (above_q[c][i]) begin
          index[c] = 4'(i + 1);
        end
      end
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_level
    icic_slicer_levels u_levels (
      .constellation (constellation),
      .index         (index[c]),
      .level         (level[c])
    );
  end

  assign decision = active_q ? {level[1], level[0]} : '0;

endmodule
