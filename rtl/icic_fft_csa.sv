// Carry-save adder tree

module icic_fft_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8,
  parameter int LEFT  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [LEFT-1:0][WIDTH-1:0] sums
);

  // count the rows left after each level of 3:2 compressors
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > LEFT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] rows_at [rows_after(level)];

    if (level == 0) begin : g_input
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows_at[row] = rows[row];
      end
    end else begin : g_reduce
      localparam int COUNT  = rows_after(level - 1);
      localparam int GROUPS = COUNT / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level - 1].rows_at[3 * group];
        assign b = g_level[level - 1].rows_at[3 * group + 1];
        assign c = g_level[level - 1].rows_at[3 * group + 2];
        assign rows_at[2 * group] = a ^ b ^ c;
        assign rows_at[2 * group + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 0; row < COUNT % 3; row++) begin : g_pass
        assign rows_at[2 * GROUPS + row] = g_level[level - 1].rows_at[3 * GROUPS + row];
      end
    end
  end

  for (genvar row = 0; row < LEFT; row++) begin : g_output
    if (row < rows_after(LEVELS)) begin : g_sum
      assign sums[row] = g_level[LEVELS].rows_at[row];
    end else begin : g_zero
      assign sums[row] = '0;
    end
  end

endmodule
