module srr_dft_compress #(
  parameter int ROWS = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH = 38
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums
);

  function automatic int count_after(int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (count_after(levels) > OUTPUTS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  // carry-save levels of 3:2 counters, carries dropped above WIDTH
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = count_after(level);
    localparam int GROUPS = COUNT / 3;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] carry;

      assign a = stage[level][3 * group];
      assign b = stage[level][3 * group + 1];
      assign c = stage[level][3 * group + 2];
      assign carry = (a & b) | (a & c) | (b & c);
      assign stage[level + 1][2 * group] = a ^ b ^ c;
      assign stage[level + 1][2 * group + 1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign stage[level + 1][row - GROUPS] = stage[level][row];
    end

    for (genvar row = COUNT - GROUPS; row < ROWS; row++) begin : g_zero
      assign stage[level + 1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUTPUTS; row++) begin : g_out
    if (row < ROWS) begin : g_row
      assign sums[row] = stage[LEVELS][row];
    end else begin : g_none
      assign sums[row] = '0;
    end
  end

endmodule
