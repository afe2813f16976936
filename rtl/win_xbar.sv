// Window-select crossbar
module win_xbar (
  input  logic              clk,
  input  logic              gates_open,
  input  logic [5:2]        valid,
  input  logic [2:0]        rd_xi_low,
  input  logic [2:0]        rd_yi_low,
  input  logic [3:0][239:0] bank_word,
  output logic [159:0]      win_luma,
  output logic [39:0]       win_cb,
  output logic [39:0]       win_cr
);

  // Derive the rotations
  // Columns of the two words of a bank pair, even block first, form a row of
  // eight samples in which window column u sits at u mod 8, so footprint
  // column j is entry (xi - 1 + j) mod 8. Chroma and rows follow the same rule
  // with four chroma entries.
  logic [2:0] luma_column_q;
  logic [2:0] luma_column_q2;
  logic [1:0] chroma_column_q;
  logic [1:0] chroma_column_q2;
  logic [2:0] luma_row_q;
  logic [2:0] luma_row_q2;
  logic [2:0] luma_row_q3;
  logic [1:0] chroma_row_q;
  logic [1:0] chroma_row_q2;
  logic [1:0] chroma_row_q3;

  // Shift the line while a pixel is in it
  logic rotation_clk;

  clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (|valid[4:2]),
    .test_enable (gates_open),
    .gated_clk   (rotation_clk)
  );

  always_ff @(posedge rotation_clk) begin
    luma_column_q <= rd_xi_low - 3'd1;
    luma_column_q2 <= luma_column_q;
    chroma_column_q <= rd_xi_low[2:1];
    chroma_column_q2 <= chroma_column_q;
    luma_row_q <= rd_yi_low - 3'd1;
    luma_row_q2 <= luma_row_q;
    luma_row_q3 <= luma_row_q2;
    chroma_row_q <= rd_yi_low[2:1];
    chroma_row_q2 <= chroma_row_q;
    chroma_row_q3 <= chroma_row_q2;
  end

  // Unpack the bank words by pair
  // Pair p holds banks 2p (even block column) and 2p + 1 (odd block column).
  logic [9:0] pair_luma [2][4][8];
  logic [9:0] pair_cb [2][2][4];
  logic [9:0] pair_cr [2][2][4];

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 8; column++) begin
          pair_luma[pair][row][column] = bank_word[2 * pair + column / 4][10 * (4 * row + column % 4) +: 10];
        end
      end
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 4; column++) begin
          pair_cb[pair][row][column] = bank_word[2 * pair + column / 2][160 + 10 * (2 * row + column % 2) +: 10];
          pair_cr[pair][row][column] = bank_word[2 * pair + column / 2][200 + 10 * (2 * row + column % 2) +: 10];
        end
      end
    end
  end

  // Select columns in each pair
  logic [9:0] column_luma_q [2][4][4];
  logic [9:0] column_cb_q [2][2][2];
  logic [9:0] column_cr_q [2][2][2];
  logic       column_clk;

  clock_gate u_column_gate (
    .clk         (clk),
    .enable      (valid[4]),
    .test_enable (gates_open),
    .gated_clk   (column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          column_luma_q[pair][row][column] <= pair_luma[pair][row][luma_column_q2 + 3'(column)];
        end
      end
      for (int row = 0; row < 2; row++) begin
        for (int column = 0; column < 2; column++) begin
          column_cb_q[pair][row][column] <= pair_cb[pair][row][chroma_column_q2 + 2'(column)];
          column_cr_q[pair][row][column] <= pair_cr[pair][row][chroma_column_q2 + 2'(column)];
        end
      end
    end
  end

  // Stack the pairs by block-row parity
  logic [9:0] stacked_luma [8][4];
  logic [9:0] stacked_cb [4][2];
  logic [9:0] stacked_cr [4][2];

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      for (int column = 0; column < 4; column++) begin
        stacked_luma[row][column] = column_luma_q[row / 4][row % 4][column];
      end
    end
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 2; column++) begin
        stacked_cb[row][column] = column_cb_q[row / 2][row % 2][column];
        stacked_cr[row][column] = column_cr_q[row / 2][row % 2][column];
      end
    end
  end

  // Select rows
  logic row_clk;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (valid[5]),
    .test_enable (gates_open),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        win_luma[10 * (4 * row + column) +: 10] <= stacked_luma[luma_row_q3 + 3'(row)][column];
      end
    end
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        win_cb[10 * (2 * row + column) +: 10] <= stacked_cb[chroma_row_q3 + 2'(row)][column];
        win_cr[10 * (2 * row + column) +: 10] <= stacked_cr[chroma_row_q3 + 2'(row)][column];
      end
    end
  end

endmodule
