// Luma resampler
module luma_resamp #(
  parameter int COEF_PHASES = 32
) (
  input  logic                      clk,
  input  logic                      gates_open,
  input  logic [9:2]                valid,
  // Fewer than 64 phases leave the low fraction bits unused.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                rd_fx,
  input  logic [5:0]                rd_fy,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COEF_PHASES*32-1:0] coef,
  input  logic [159:0]              win_luma,
  output logic [9:0]                ref_y
);

  localparam int PHASE_BITS = (COEF_PHASES >= 64) ? 6 : (COEF_PHASES >= 32) ? 5 : 4;

  // Look up the taps of both phases
  logic [PHASE_BITS-1:0] phase_x;
  logic [PHASE_BITS-1:0] phase_y;
  logic [31:0] taps_x_q [6];
  logic [31:0] taps_y_q [4];

  assign phase_x = rd_fx[5 -: PHASE_BITS];
  assign phase_y = rd_fy[5 -: PHASE_BITS];

  // Shift the taps while a pixel is in the line
  logic taps_clk;

  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (|valid[7:2]),
    .test_enable (gates_open),
    .gated_clk   (taps_clk)
  );

  always_ff @(posedge taps_clk) begin
    taps_x_q[0] <= coef[32 * phase_x +: 32];
    taps_y_q[0] <= coef[32 * phase_y +: 32];
    for (int stage = 1; stage < 6; stage++) begin
      taps_x_q[stage] <= taps_x_q[stage - 1];
    end
    for (int stage = 1; stage < 4; stage++) begin
      taps_y_q[stage] <= taps_y_q[stage - 1];
    end
  end

  // Form the vertical partial products
  // A signed tap t gives rows t[k] * (L << k) for k below 7 and the negated
  // row -t[7] * (L << 7), written as its complement with t[7] added in the
  // free bit 0 of row 1. The rounding constant 32 sits in the free bit 5 of
  // row 6. Column j reduces 32 rows taken modulo 2^20, which is exact because
  // |V + 32| stays below 2^19 for any taps.
  logic [31:0][19:0] vertical_rows [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        logic [19:0] sample;
        logic [7:0]  tap;
        sample = 20'(win_luma[10 * (4 * row + column) +: 10]);
        tap = taps_y_q[3][8 * row +: 8];
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          vertical_rows[column][8 * row + bit_index] = tap[bit_index] ? sample << bit_index : 20'd0;
        end
        vertical_rows[column][8 * row + 7] = tap[7] ? ~(sample << 7) : 20'd0;
        vertical_rows[column][8 * row + 1][0] = tap[7];
      end
      vertical_rows[column][6][5] = 1'b1;
    end
  end

  // Reduce each column to carry-save form
  // The low six bits fall away in the rounding shift, so only their carry is
  // kept.
  logic [19:0] vertical_sum [4];
  logic [19:0] vertical_carry [4];
  logic [3:0]  vertical_low_carry;
  logic [13:0] vertical_sum_q [4];
  logic [13:0] vertical_carry_q [4];
  logic [3:0]  vertical_low_carry_q;
  logic        vertical_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar column = 0; column < 4; column++) begin : g_vertical_tree
    carry_save_tree #(.WIDTH(20), .ROWS(32)) u_tree (
      .rows  (vertical_rows[column]),
      .sum   (vertical_sum[column]),
      .carry (vertical_carry[column])
    );

    prefix_add #(.WIDTH(6)) u_low_add (
      .a         (vertical_sum[column][5:0]),
      .b         (vertical_carry[column][5:0]),
      .carry_in  (1'b0),
      .sum       (),
      .carry_out (vertical_low_carry[column])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_vertical_gate (
    .clk         (clk),
    .enable      (valid[6]),
    .test_enable (gates_open),
    .gated_clk   (vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    for (int column = 0; column < 4; column++) begin
      vertical_sum_q[column] <= vertical_sum[column][19:6];
      vertical_carry_q[column] <= vertical_carry[column][19:6];
    end
    vertical_low_carry_q <= vertical_low_carry;
  end

  // Add the upper bits of each column
  // The result is v, which lies in -8184 to 8120 and needs 14 bits. The
  // sums cannot overflow, so the adders' carry out is left open.
  logic [13:0] column_value [4];
  logic [13:0] column_value_q [4];
  logic        column_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar column = 0; column < 4; column++) begin : g_vertical_add
    prefix_add #(.WIDTH(14)) u_vertical_add (
      .a         (vertical_sum_q[column]),
      .b         (vertical_carry_q[column]),
      .carry_in  (vertical_low_carry_q[column]),
      .sum       (column_value[column]),
      .carry_out ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid[7]),
    .test_enable (gates_open),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_value_q <= column_value;
  end

  // Form the horizontal partial products
  // Same scheme as the vertical pass, on the signed column values in 23 bits.
  logic [31:0][22:0] horizontal_rows;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [22:0] value;
      logic [7:0]  tap;
      value = {{9{column_value_q[column][13]}}, column_value_q[column]};
      tap = taps_x_q[5][8 * column +: 8];
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        horizontal_rows[8 * column + bit_index] = tap[bit_index] ? value << bit_index : 23'd0;
      end
      horizontal_rows[8 * column + 7] = tap[7] ? ~(value << 7) : 23'd0;
      horizontal_rows[8 * column + 1][0] = tap[7];
    end
    horizontal_rows[6][5] = 1'b1;
  end

  // Reduce the row to carry-save form
  logic [22:0] horizontal_sum;
  logic [22:0] horizontal_carry;
  logic        horizontal_low_carry;
  logic [16:0] horizontal_sum_q;
  logic [16:0] horizontal_carry_q;
  logic        horizontal_low_carry_q;
  logic        horizontal_clk;

  carry_save_tree #(.WIDTH(23), .ROWS(32)) u_horizontal_tree (
    .rows  (horizontal_rows),
    .sum   (horizontal_sum),
    .carry (horizontal_carry)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  prefix_add #(.WIDTH(6)) u_horizontal_low_add (
    .a         (horizontal_sum[5:0]),
    .b         (horizontal_carry[5:0]),
    .carry_in  (1'b0),
    .sum       (),
    .carry_out (horizontal_low_carry)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_horizontal_gate (
    .clk         (clk),
    .enable      (valid[8]),
    .test_enable (gates_open),
    .gated_clk   (horizontal_clk)
  );

  always_ff @(posedge horizontal_clk) begin
    horizontal_sum_q <= horizontal_sum[22:6];
    horizontal_carry_q <= horizontal_carry[22:6];
    horizontal_low_carry_q <= horizontal_low_carry;
  end

  // Add the upper bits and clamp to the sample range
  logic [16:0] horizontal_value;
  logic        output_clk;

  /* verilator lint_off PINCONNECTEMPTY */
  prefix_add #(.WIDTH(17)) u_horizontal_add (
    .a         (horizontal_sum_q),
    .b         (horizontal_carry_q),
    .carry_in  (horizontal_low_carry_q),
    .sum       (horizontal_value),
    .carry_out ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (valid[9]),
    .test_enable (gates_open),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (horizontal_value[16])
      ref_y <= 10'd0;
    else if (|horizontal_value[15:10])
      ref_y <= 10'd1023;
    else
      ref_y <= horizontal_value[9:0];
  end

endmodule
