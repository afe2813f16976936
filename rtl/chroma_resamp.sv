// Chroma resampler
module chroma_resamp (
  input  logic        clk,
  input  logic        gates_open,
  input  logic [9:2]  valid,
  input  logic [5:0]  rd_fcx,
  input  logic [5:0]  rd_fcy,
  input  logic [39:0] win_cb,
  input  logic [39:0] win_cr,
  output logic [9:0]  ref_cb,
  output logic [9:0]  ref_cr
);

  // Delay the fractions to their stages
  logic [5:0] fraction_x_q [4];
  logic [5:0] fraction_y_q [6];
  logic       fraction_clk;

  // Shift the fractions while a pixel is in the line
  clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (|valid[7:2]),
    .test_enable (gates_open),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction_x_q[0] <= rd_fcx;
    fraction_y_q[0] <= rd_fcy;
    for (int stage = 1; stage < 4; stage++) begin
      fraction_x_q[stage] <= fraction_x_q[stage - 1];
    end
    for (int stage = 1; stage < 6; stage++) begin
      fraction_y_q[stage] <= fraction_y_q[stage - 1];
    end
  end

  // Form the row partial products
  // Row r of a plane is C(0, r) * (64 - fcx) + C(1, r) * fcx. The weights
  // sum to 64, so a row stays below 2^16. Plane 0 is Cb and plane 1 is Cr.
  logic [6:0]        weight_x [2];
  logic [13:0][15:0] row_rows [2][2];

  assign weight_x[0] = 7'd64 - {1'b0, fraction_x_q[3]};
  assign weight_x[1] = {1'b0, fraction_x_q[3]};

  always_comb begin
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        logic [15:0] cb_sample;
        logic [15:0] cr_sample;
        cb_sample = 16'(win_cb[10 * (2 * row + column) +: 10]);
        cr_sample = 16'(win_cr[10 * (2 * row + column) +: 10]);
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          row_rows[0][row][7 * column + bit_index] = weight_x[column][bit_index] ? cb_sample << bit_index : 16'd0;
          row_rows[1][row][7 * column + bit_index] = weight_x[column][bit_index] ? cr_sample << bit_index : 16'd0;
        end
      end
    end
  end

  // Reduce each row to carry-save form
  // The low six bits are added here to shorten the next stage's adder.
  logic [15:0] row_sum [2][2];
  logic [15:0] row_carry [2][2];
  logic [5:0]  row_low [2][2];
  logic        row_low_carry [2][2];
  logic [9:0]  row_sum_q [2][2];
  logic [9:0]  row_carry_q [2][2];
  logic [5:0]  row_low_q [2][2];
  logic        row_low_carry_q [2][2];
  logic        row_clk;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    for (genvar row = 0; row < 2; row++) begin : g_row
      carry_save_tree #(.WIDTH(16), .ROWS(14)) u_row_tree (
        .rows  (row_rows[plane][row]),
        .sum   (row_sum[plane][row]),
        .carry (row_carry[plane][row])
      );

      prefix_add #(.WIDTH(6)) u_row_low_add (
        .a         (row_sum[plane][row][5:0]),
        .b         (row_carry[plane][row][5:0]),
        .carry_in  (1'b0),
        .sum       (row_low[plane][row]),
        .carry_out (row_low_carry[plane][row])
      );
    end
  end

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (gates_open),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int row = 0; row < 2; row++) begin
        row_sum_q[plane][row] <= row_sum[plane][row][15:6];
        row_carry_q[plane][row] <= row_carry[plane][row][15:6];
      end
    end
    row_low_q <= row_low;
    row_low_carry_q <= row_low_carry;
  end

  // Add the upper bits of each row
  // The sums cannot overflow, so the adders' carry out is left open.
  logic [9:0]  row_high [2][2];
  logic [15:0] row_q [2][2];
  logic        row_add_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar plane = 0; plane < 2; plane++) begin : g_row_plane
    for (genvar row = 0; row < 2; row++) begin : g_row_add
      prefix_add #(.WIDTH(10)) u_row_add (
        .a         (row_sum_q[plane][row]),
        .b         (row_carry_q[plane][row]),
        .carry_in  (row_low_carry_q[plane][row]),
        .sum       (row_high[plane][row]),
        .carry_out ()
      );
    end
  end
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_row_add_gate (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (gates_open),
    .gated_clk   (row_add_clk)
  );

  always_ff @(posedge row_add_clk) begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int row = 0; row < 2; row++) begin
        row_q[plane][row] <= {row_high[plane][row], row_low_q[plane][row]};
      end
    end
  end

  // Form the column partial products
  // The rounding constant 2048 takes a row of its own.
  logic [6:0]        weight_y [2];
  logic [14:0][21:0] column_rows [2];

  assign weight_y[0] = 7'd64 - {1'b0, fraction_y_q[5]};
  assign weight_y[1] = {1'b0, fraction_y_q[5]};

  always_comb begin
    for (int plane = 0; plane < 2; plane++) begin
      for (int row = 0; row < 2; row++) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          column_rows[plane][7 * row + bit_index] = weight_y[row][bit_index] ? 22'(row_q[plane][row]) << bit_index : 22'd0;
        end
      end
      column_rows[plane][14] = 22'd2048;
    end
  end

  // Reduce each plane to carry-save form
  // The low twelve bits fall away in the shift, so only their carry is kept.
  logic [21:0] column_sum [2];
  logic [21:0] column_carry [2];
  logic [1:0]  column_low_carry;
  logic [9:0]  column_sum_q [2];
  logic [9:0]  column_carry_q [2];
  logic [1:0]  column_low_carry_q;
  logic        column_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar plane = 0; plane < 2; plane++) begin : g_column_tree
    carry_save_tree #(.WIDTH(22), .ROWS(15)) u_column_tree (
      .rows  (column_rows[plane]),
      .sum   (column_sum[plane]),
      .carry (column_carry[plane])
    );

    prefix_add #(.WIDTH(12)) u_column_low_add (
      .a         (column_sum[plane][11:0]),
      .b         (column_carry[plane][11:0]),
      .carry_in  (1'b0),
      .sum       (),
      .carry_out (column_low_carry[plane])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (gates_open),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int plane = 0; plane < 2; plane++) begin
      column_sum_q[plane] <= column_sum[plane][21:12];
      column_carry_q[plane] <= column_carry[plane][21:12];
    end
    column_low_carry_q <= column_low_carry;
  end

  // Add the upper bits
  // The result is below 1024, so the adders' carry out is left open.
  logic [9:0] chroma_value [2];
  logic       output_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar plane = 0; plane < 2; plane++) begin : g_chroma_add
    prefix_add #(.WIDTH(10)) u_chroma_add (
      .a         (column_sum_q[plane]),
      .b         (column_carry_q[plane]),
      .carry_in  (column_low_carry_q[plane]),
      .sum       (chroma_value[plane]),
      .carry_out ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[9]),
    .test_enable (gates_open),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ref_cb <= chroma_value[0];
    ref_cr <= chroma_value[1];
  end

endmodule
