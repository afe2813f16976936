// Carry-save reduction tree
module carry_save_tree #(
  parameter int WIDTH = 20,
  parameter int ROWS = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // Count the rows left after each level
  // Every level turns each group of three rows into two and passes the rest.
  function automatic int rows_at(int level);
    int count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels = 0;
    while (rows_at(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Reduce level by level
  // Entries past each level's row count stay zero and are removed in synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < rows_at(level) / 3; group++) begin
        tree[level + 1][2 * group] = tree[level][3 * group]
                                   ^ tree[level][3 * group + 1]
                                   ^ tree[level][3 * group + 2];
        tree[level + 1][2 * group + 1] = ((tree[level][3 * group] & tree[level][3 * group + 1])
                                       | (tree[level][3 * group] & tree[level][3 * group + 2])
                                       | (tree[level][3 * group + 1] & tree[level][3 * group + 2])) << 1;
      end
      for (int row = 3 * (rows_at(level) / 3); row < rows_at(level); row++) begin
        tree[level + 1][row - rows_at(level) / 3] = tree[level][row];
      end
    end
  end

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
